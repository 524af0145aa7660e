// Synchronizer model with a random arrival delay on every bit, up to the bound.
module wlr_sync #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  reg [WIDTH-1:0] arrived;
  reg [WIDTH-1:0] stage1;
  reg [WIDTH-1:0] stage2;
  integer bound_ps;

  initial begin
    bound_ps = 750;
    if ($value$plusargs("bound_ps=%d", bound_ps)) begin
    end
    arrived = {WIDTH{1'b0}};
  end

  // Each change of each bit lands after its own delay, as the max-delay bound allows
  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
      always @(d[i]) begin : delay
        reg value;
        integer delay_ps;
        value = d[i];
        delay_ps = $urandom % (bound_ps + 1);
        arrived[i] <= #(delay_ps / 1000.0) value;
      end
    end
  endgenerate

  always @(posedge clk) begin
    stage1 <= arrived;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
