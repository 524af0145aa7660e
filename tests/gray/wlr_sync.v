// Synchronizer model whose bits land after their own delays within the Gray bound.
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
  integer skew_ps;

  initial begin
    bound_ps = 750;
    skew_ps = 100;
    if ($value$plusargs("bound_ps=%d", bound_ps)) begin
    end
    if ($value$plusargs("skew_ps=%d", skew_ps)) begin
    end
    arrived = {WIDTH{1'b0}};
  end

  // FAULT REPORTS

  integer steps = 0;
  integer overlaps = 0;      // steps launched while another was in flight
  integer foreign = 0;       // words taken that the source never held
  real    margin_ps = 1.0e9; // least time from a landing to the next launch

  reg [8*80-1:0] instance_name;

  initial begin
    $sformat(instance_name, "%m");
  end

  task report;
    input [8*80-1:0] text;
    begin
      if (overlaps + foreign < 5) begin
        $display("GRAY FAIL: %0s at %0.3f ns in %0s", text, $realtime, instance_name);
      end
    end
  endtask

  // IN FLIGHT
  // The bound lets a path take any delay up to it, and the source flops launch
  // up to the clock skew apart. Only the ends of both ranges decide the order
  // in which two steps land, so each change takes an end or, in one draw of
  // three, a value between. A change that launches while an earlier one has
  // not landed breaks the one-bit-in-flight rule of the Gray bound.

  real landing [0:WIDTH-1];

  function integer draw;
    input integer limit;
    begin
      case ($urandom % 3)
        0: draw = 0;
        1: draw = limit;
        default: draw = $urandom % (limit + 1);
      endcase
    end
  endfunction

  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
      initial begin
        landing[i] = 0.0;
      end

      reg last = 1'bx;

      always @(d[i]) begin : delay
        reg     value;
        integer other;
        real    launch;
        value = d[i];
        launch = $realtime + draw(skew_ps) / 1000.0;
        if ((value === 1'b0 || value === 1'b1) && (last === 1'b0 || last === 1'b1)) begin
          steps = steps + 1;
          for (other = 0; other < WIDTH; other = other + 1) begin
            if ((launch - landing[other]) * 1000.0 < margin_ps) begin
              margin_ps = (launch - landing[other]) * 1000.0;
            end
            if (landing[other] > launch) begin
              report("a step launches while an earlier one is in flight");
              overlaps = overlaps + 1;
            end
          end
        end
        last = value;
        landing[i] = launch + draw(bound_ps) / 1000.0;
        arrived[i] <= #(landing[i] - $realtime) value;
      end
    end
  endgenerate

  // CAPTURE
  // The first stage must only ever take a word that the source held, and no
  // word older than the one it took before.

  localparam integer HISTORY = 16;

  reg [WIDTH-1:0] held [0:HISTORY-1];
  integer         written = 0;
  integer         taken = 0;

  always @(d) begin
    if (^d === 1'b0 || ^d === 1'b1) begin
      held[written % HISTORY] = d;
      written = written + 1;
    end
  end

  integer back;
  reg     found;

  always @(posedge clk) begin
    if (written > 0 && (^arrived === 1'b0 || ^arrived === 1'b1)) begin
      found = 1'b0;
      for (back = written - 1; back >= taken && back >= written - HISTORY && !found; back = back - 1) begin
        if (held[back % HISTORY] === arrived) begin
          found = 1'b1;
          taken = back;
        end
      end
      if (!found) begin
        report("the first stage takes a word the source never held after the last one");
        foreign = foreign + 1;
      end
    end
    stage1 <= arrived;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
