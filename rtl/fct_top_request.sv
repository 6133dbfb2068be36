// Core side of the APB request handshake, and the arm sequence.
// On a synchronised request the APB registers are copied once and only the
// copy is served. An arm first disarms the collective, then sends a clear to
// every slice and waits for the four clear done pulses before it writes the
// entry. After a reset no request is served until the request line has been
// seen low, so a request raised before the reset is never served.
module fct_top_request
  import fct_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  // APB side, held stable while request is high
  input  logic                request,
  input  logic [1:0]          apb_code,
  input  logic [1:0]          apb_table,
  input  logic [7:0]          apb_index,
  input  logic [15:0]         apb_arg,
  input  logic [127:0]        apb_data,
  output logic                ack,
  output logic                busy,
  output logic                ready,
  output logic [127:0]        response,
  output logic                response_error,

  input  logic                walk_done,

  // table commands
  output logic                command_pending,
  output logic [1:0]          command_kind,
  output logic [1:0]          command_table,
  output logic [7:0]          command_index,
  output logic [127:0]        command_data,
  output logic [15:0]         command_arg,
  input  logic                issue_command,
  input  logic [127:0]        command_result,

  // clears
  output logic [LANES-1:0]    clear_request,
  output logic [7:0]          clear_collective,
  input  logic [LANES-1:0]    clear_sent,
  input  logic [LANES-1:0]    clear_done
);

  localparam logic [1:0] CODE_READ = 2'd1;
  localparam logic [1:0] CODE_WRITE = 2'd2;
  localparam logic [1:0] CODE_ARM = 2'd3;

  typedef enum logic [2:0] {
    HOLD,
    IDLE,
    START,
    DISARM,
    CLEAR,
    TABLE,
    RESULT,
    ACK
  } state_t;

  state_t           state;
  state_t           state_next;
  logic             request_sync;
  logic [1:0]       code;
  logic             invalid;
  logic [LANES-1:0] clear_waiting;
  logic [LANES-1:0] clear_answered;
  logic             finish;
  logic             finish_error;

  fct_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // copy of the request, whose data register then holds a read's result
  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync) begin
      code <= apb_code;
      command_table <= apb_table;
      command_index <= apb_index;
      command_arg <= apb_arg;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync) begin
      command_data <= apb_data;
    end else if (state == RESULT && code == CODE_READ) begin
      command_data <= command_result;
    end
  end

  assign response = command_data;

  assign invalid = (code == CODE_ARM) ? (command_arg == 16'd0) : ((command_table == 2'd3) & (command_index > 8'd2));

  always_comb begin
    state_next = state;
    finish = 1'b0;
    finish_error = 1'b0;
    case (state)
      HOLD: begin
        if (walk_done && !request_sync) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (request_sync) begin
          state_next = START;
        end
      end
      START: begin
        if (invalid) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end else if (code == CODE_ARM) begin
          state_next = DISARM;
        end else begin
          state_next = TABLE;
        end
      end
      DISARM: begin
        if (issue_command) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        if (clear_waiting == '0 && (clear_answered | clear_done) == '1) begin
          state_next = TABLE;
        end
      end
      TABLE: begin
        if (issue_command) begin
          state_next = RESULT;
        end
      end
      RESULT: begin
        finish = 1'b1;
      end
      default: begin
        if (!request_sync) begin
          state_next = IDLE;
        end
      end
    endcase

    // the APB side may have been reset meanwhile, so no acknowledge then
    if (finish) begin
      state_next = request_sync ? ACK : IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= HOLD;
      busy <= 1'b0;
      ready <= 1'b0;
    end else begin
      state <= state_next;
      busy <= (state_next != HOLD) && (state_next != IDLE);
      ready <= state_next != HOLD;
    end
  end

  // A reset here must not take back the acknowledge of a command that has just finished,
  // because the pclk side may not have sampled it yet and would then refuse the command. The
  // acknowledge therefore has no reset and stays up until the request falls, and the result
  // that goes with it is kept through the reset as well.
  always_ff @(posedge clk) begin
    if (state_next == ACK) begin
      ack <= 1'b1;
    end else if (!request_sync) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      response_error <= finish_error;
    end
  end

  // table command of each step
  always_comb begin
    command_kind = COMMAND_DISARM;
    if (state == TABLE) begin
      case (code)
        CODE_READ: command_kind = COMMAND_READ;
        CODE_WRITE: command_kind = COMMAND_WRITE;
        default: command_kind = COMMAND_ARM;
      endcase
    end
  end

  assign command_pending = (state == DISARM) || (state == TABLE);

  // clears to the four slices
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_waiting <= '0;
      clear_answered <= '0;
    end else if (state == DISARM) begin
      clear_waiting <= '1;
      clear_answered <= '0;
    end else begin
      clear_waiting <= clear_waiting & ~clear_sent;
      clear_answered <= clear_answered | clear_done;
    end
  end

  assign clear_request = (state == CLEAR) ? clear_waiting : '0;
  assign clear_collective = command_index;

endmodule
