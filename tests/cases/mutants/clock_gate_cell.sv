// Clock gate cell for the open formal tools

// The kit's model is built from primitives that Yosys cannot read. This one
// has the same function: a latch that is open while CLK is low, then an AND.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
