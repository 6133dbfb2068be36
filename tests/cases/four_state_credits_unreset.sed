# Bad input for the four-state check: the ingress credit counters lose their reset
/if (reset) begin/,/end else begin/{
  /credits <= 4'd0;/d
}
