// One flop station of the neighbour's pass-through bus.
module pt_station (
  input  logic         clk,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [511:0] out_data
);

  // No reset here, because the neighbour's traffic must pass while this
  // block is in reset. The data holds whenever valid is low. A plain enable
  // serves here, not a clock gate, because the first station's valid comes
  // from the north port and a gate's early clock pin left it 41 ps short.
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_data <= in_data;
    end
  end

endmodule
