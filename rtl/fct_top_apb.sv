// APB registers and the pclk side of the request handshake.
// A COMMAND write raises the request and holds pready low until the
// synchronised acknowledge returns, or until the core is seen in reset. The
// registers cannot change meanwhile, because the transfer is still open. A
// new command waits until the core side is idle again, which after a pclk
// reset also covers a command that the core was still serving.
module fct_top_apb (
  input  logic         pclk,
  input  logic         reset_n,

  // APB
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // request to the core, held while request is high
  output logic         request,
  output logic [1:0]   code,
  output logic [9:0]   index,
  output logic [15:0]  arg,
  output logic [127:0] data,

  // core side status
  input  logic         ack,
  input  logic         busy,
  input  logic         ready,
  input  logic [127:0] response,
  input  logic         response_error
);

  // ID[31:8] is the part number; ID[7:0] is the metal revision, which comes from tie cells
  localparam logic [23:0] ID_PART = 24'h46_4354;
  localparam logic [1:0] CODE_READ = 2'd1;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND,
    DRAIN
  } state_t;

  state_t       state;
  logic [7:0]   revision;

  fct_revision #(
    .REVISION (8'h02)
  ) u_revision (
    .revision (revision)
  );

  logic   ack_sync;
  logic   busy_sync;
  logic   ready_sync;

  fct_sync u_ack_sync (
    .clk      (pclk),
    .data_in  (ack),
    .data_out (ack_sync)
  );

  fct_sync u_busy_sync (
    .clk      (pclk),
    .data_in  (busy),
    .data_out (busy_sync)
  );

  fct_sync u_ready_sync (
    .clk      (pclk),
    .data_in  (ready),
    .data_out (ready_sync)
  );

  // address decode
  logic setup;
  logic access;
  logic is_id;
  logic is_index;
  logic is_arg;
  logic is_data;
  logic is_command;
  logic mapped;
  logic command_access;
  logic refuse;
  logic launch;
  logic write;
  logic ready_q;
  logic start;
  logic error_q;
  logic [31:0] read_value;

  assign setup = psel & ~penable;
  assign access = psel & penable;
  assign is_id = paddr == 12'h000;
  assign is_index = paddr == 12'h004;
  assign is_arg = paddr == 12'h008;
  assign is_data = (paddr[11:4] == 8'h01) & (paddr[1:0] == 2'd0);
  assign is_command = paddr == 12'h020;
  assign mapped = is_id | is_index | is_arg | is_data | is_command;

  // a bad code or a core in reset ends the command at once
  assign command_access = access & pwrite & is_command & ~ready_q;
  assign refuse = command_access & ((pwdata[1:0] == 2'd0) | ~ready_sync) & ((state == IDLE) | (state == DRAIN));
  assign launch = command_access & ~refuse & (state == IDLE);

  // a transfer whose setup phase fell in reset starts in its access phase
  assign start = setup | (access & ~ready_q & ~(pwrite & is_command));

  // The port budgets leave no time for a path from an APB input to an APB
  // output, so pready, pslverr and prdata come from registers loaded in the
  // setup phase, or when a command ends.
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
    end else if (start) begin
      ready_q <= ~(pwrite & is_command);
      error_q <= ~mapped;
    end else if (access & ready_q) begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
    end else if (refuse) begin
      ready_q <= 1'b1;
      error_q <= 1'b1;
    end else if ((state == WAIT) & ack_sync) begin
      ready_q <= 1'b1;
      error_q <= response_error;
    end else if ((state == WAIT) & ~ready_sync) begin
      ready_q <= 1'b1;
      error_q <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (start) begin
      prdata <= read_value;
    end
  end

  assign pready = ready_q & reset_n;
  assign pslverr = error_q;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      state <= DRAIN;
      request <= 1'b0;
      code <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (launch) begin
            state <= WAIT;
            request <= 1'b1;
            code <= pwdata[1:0];
          end
        end
        WAIT: begin
          if (ack_sync) begin
            state <= RESPOND;
            request <= 1'b0;
          end else if (!ready_sync) begin
            state <= RESPOND;
            request <= 1'b0;
          end
        end
        RESPOND: begin
          state <= DRAIN;
        end
        default: begin
          if (!ack_sync && !busy_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // registers
  assign write = access & pwrite & ready_q;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      index <= 10'd0;
      arg <= 16'd0;
      data <= 128'd0;
    end else begin
      if (write & is_index) begin
        index <= pwdata[9:0];
      end
      if (write & is_arg) begin
        arg <= pwdata[15:0];
      end
      if (write & is_data) begin
        case (paddr[3:2])
          2'd0: data[31:0] <= pwdata;
          2'd1: data[63:32] <= pwdata;
          2'd2: data[95:64] <= pwdata;
          default: data[127:96] <= pwdata;
        endcase
      end
      if ((state == WAIT) & ack_sync & (code == CODE_READ) & ~response_error) begin
        data <= response;
      end
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (is_id) begin
      read_value = {ID_PART, revision};
    end else if (is_index) begin
      read_value = {22'd0, index};
    end else if (is_arg) begin
      read_value = {16'd0, arg};
    end else if (is_data) begin
      case (paddr[3:2])
        2'd0: read_value = data[31:0];
        2'd1: read_value = data[63:32];
        2'd2: read_value = data[95:64];
        default: read_value = data[127:96];
      endcase
    end
  end

endmodule
