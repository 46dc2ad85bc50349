// One copy of a loaded flag register. Each copy is an instance of its own,
// so that synthesis keeps the copies apart and each drives its own share of
// the loads.

module flag_copy (
  input      clk,
  input      load,
  input      d,
  output reg q
);

  always @(posedge clk) begin
    if (load)
      q <= d;
  end

endmodule
