// ----------------------------------------------------------------------
// fakeregfile_128x64.sv   Simulation model of the 128x64 1R1W macro
// ----------------------------------------------------------------------

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:127];

  // ------------------------------------------------------------ read
  // A read of the row written at the same edge is undefined in the macro.
  // Return the inverted row, so that a collision shows in two-state simulation.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= ~memory[raddr_in];
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  // ------------------------------------------------------------ clock gating
  // The wrapper's gates clock the macro only in cycles that use it, and
  // each port's clock enable is its read or write enable. A clock edge
  // with the enable low is a gate that failed to close. Scan shift opens
  // every gate, so the scan shift check turns this off (+shift_clocks).
  logic shift_clocks;

  initial begin
    shift_clocks = $test$plusargs("shift_clocks");
  end

  always_ff @(posedge rclk) begin
    if (!shift_clocks && ren_in === 1'b0) begin
      $error("%m: read clock edge with the read enable low");
    end
  end

  always_ff @(posedge wclk) begin
    if (!shift_clocks && wen_in === 1'b0) begin
      $error("%m: write clock edge with the write enable low");
    end
  end

  // ------------------------------------------------------------ read collision
  // Report a read of the row written at the same edge. The design refuses
  // every such read, and the macro's data would be undefined. An edge at
  // time zero comes from the simulator's start state in a gate-level run,
  // before any reset, so it is not judged.
  always_ff @(posedge rclk) begin
    if (!shift_clocks && $time > 0 && ren_in === 1'b1 && wen_in === 1'b1 && raddr_in === waddr_in) begin
      $error("%m: read of row %0d at the edge that writes it", raddr_in);
    end
  end

  // ------------------------------------------------------------ write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
