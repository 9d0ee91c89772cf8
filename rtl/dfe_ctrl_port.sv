// Register port on reg_clk: the requester's four-phase handshake and the request level to clk.
// A request is raised toward the engine only once the engine's acknowledge is seen low, and
// the address, write flag and data are held from then until the next request.
module dfe_ctrl_port (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request_level,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_level,
  input  logic [31:0] response_data
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_DONE
  } port_state_t;

  port_state_t state;
  logic        acknowledge_sync;
  logic        acknowledge_held;
  logic        request_start;

  // This synchronizer is never reset, so that after reg_rst a held request still waits for the
  // engine to drop an acknowledge that it raised before.
  dfe_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .rst      (1'b0),
    .async_in (acknowledge_level),
    .sync_out (acknowledge_sync)
  );

  assign request_start = state == PORT_IDLE && reg_req && !acknowledge_sync;

  // handshake
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      state <= PORT_IDLE;
      request_level <= 1'b0;
      acknowledge_held <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (request_start) begin
            request_level <= 1'b1;
            state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (acknowledge_sync) begin
            reg_rdata <= response_data;
            request_level <= 1'b0;
            acknowledge_held <= 1'b1;
            state <= PORT_DONE;
          end
        end
        default: begin
          if (!reg_req) begin
            acknowledge_held <= 1'b0;
            state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // The request fields are not reset, so the engine never sees them move behind a raised level.
  always_ff @(posedge reg_clk) begin
    if (request_start && !reg_rst) begin
      request_write <= reg_write;
      request_address <= reg_addr;
      request_data <= reg_wdata;
    end
  end

  // The flop clears one edge after reg_rst rises, so the output is gated as well.
  assign reg_ack = acknowledge_held && !reg_rst;

endmodule
