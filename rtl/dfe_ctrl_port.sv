// Register port on reg_clk: the requester's four-phase handshake and the request level to clk.
// A request is raised toward the engine only while the engine is out of reset and its
// acknowledge is seen low, and reg_ack is raised only while the engine is out of reset. The
// address, write flag and data follow the requester while the port is idle and are held from
// the request until the port is idle again.
module dfe_ctrl_port (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        engine_rst,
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

  logic acknowledge_sync;
  logic acknowledge_held;
  logic port_idle;
  logic request_start;
  logic acknowledge_seen;

  // This synchronizer needs no reset, since it follows the engine's acknowledge in every clock.
  // After reg_rst a held request still waits for the engine to drop an acknowledge that it
  // raised before.
  dfe_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .rst      (1'b0),
    .async_in (acknowledge_level),
    .sync_out (acknowledge_sync)
  );

  assign port_idle = !request_level && !acknowledge_held;
  assign request_start = port_idle && reg_req && !acknowledge_sync && !engine_rst;
  assign acknowledge_seen = request_level && acknowledge_sync;

  // handshake
  // engine_rst is asserted asynchronously, so each step that reads it sets a single flop, and
  // either outcome at the edge where it lands is a legal state. An acknowledge seen while the
  // engine is in reset withdraws the request, and the port raises it again after the reset.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request_level <= 1'b0;
      acknowledge_held <= 1'b0;
    end else begin
      if (request_start) begin
        request_level <= 1'b1;
      end else if (acknowledge_seen) begin
        request_level <= 1'b0;
      end
      if (acknowledge_seen && !engine_rst) begin
        acknowledge_held <= 1'b1;
      end else if (!reg_req) begin
        acknowledge_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_rdata <= '0;
    end else if (acknowledge_seen) begin
      reg_rdata <= response_data;
    end
  end

  // The fields have no reset and follow the requester only while the port is idle, so they
  // never move while the engine can still see a raised level.
  always_ff @(posedge reg_clk) begin
    if (port_idle) begin
      request_write <= reg_write;
      request_address <= reg_addr;
      request_data <= reg_wdata;
    end
  end

  // The flop clears one edge after reg_rst rises, so the output is gated as well.
  assign reg_ack = acknowledge_held && !reg_rst;

endmodule
