`timescale 1ns/1ps

module wlr_tx_fifo_tb;

  localparam real CORE_PERIOD = 0.889;
  localparam real LINK_PERIOD = 1.0;
  localparam integer ROUNDS = 3000;

  reg          clk_core = 1'b0;
  reg          clk_lnk = 1'b0;
  reg          rst_core_n = 1'b0;
  reg          rst_lnk_n = 1'b0;
  reg          wr_valid = 1'b0;
  reg  [1:0]   wr_kind = 2'd0;
  reg  [255:0] wr_flit = 256'd0;
  wire         wr_ready;
  wire         rd_valid;
  wire [1:0]   rd_kind;
  wire [255:0] rd_flit;
  reg          rd_pop = 1'b0;

  wlr_tx_fifo dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .wr_valid   (wr_valid),
    .wr_kind    (wr_kind),
    .wr_flit    (wr_flit),
    .wr_ready   (wr_ready),
    .clk_lnk    (clk_lnk),
    .rst_lnk_n  (rst_lnk_n),
    .rd_valid   (rd_valid),
    .rd_kind    (rd_kind),
    .rd_flit    (rd_flit),
    .rd_pop     (rd_pop)
  );

  // CLOCKS

  integer seed;
  integer random_seed;
  integer bound_ps;
  real core_phase;
  real link_phase;

  initial begin
    seed = 1;
    bound_ps = 750;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("bound_ps=%d", bound_ps)) begin
    end
    random_seed = seed;
    core_phase = ($urandom(random_seed) % 889) / 1000.0;
    link_phase = ($urandom % 1000) / 1000.0;
    #(core_phase);
    forever begin
      clk_core = 1'b1;
      #(0.445);
      clk_core = 1'b0;
      #(CORE_PERIOD - 0.445);
    end
  end

  initial begin
    #(0.001);
    #(link_phase);
    forever begin
      clk_lnk = 1'b1;
      #(LINK_PERIOD / 2.0);
      clk_lnk = 1'b0;
      #(LINK_PERIOD / 2.0);
    end
  end

  // EXPECTED FLITS

  reg [257:0] expected [0:1023];
  integer written = 0;
  integer read = 0;
  integer errors = 0;

  always @(posedge clk_core) begin
    if (wr_valid && wr_ready) begin
      expected[written % 1024] = {wr_kind, wr_flit};
      written = written + 1;
    end
  end

  always @(posedge clk_lnk) begin
    if (rd_valid && rd_pop) begin
      if (read >= written) begin
        errors = errors + 1;
        $display("%0.3f ns: flit read before it was written (%0d read, %0d written)", $realtime, read, written);
      end else if ({rd_kind, rd_flit} !== expected[read % 1024]) begin
        errors = errors + 1;
        $display("%0.3f ns: flit %0d reads %h, expected %h", $realtime, read, rd_flit[63:0], expected[read % 1024][63:0]);
      end
      read = read + 1;
    end
    rd_pop <= ($urandom % 100) < 85;
  end

  // WRITE PATTERN

  task write_flit;
    begin
      wr_valid <= 1'b1;
      wr_kind <= $urandom;
      wr_flit <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      @(posedge clk_core);
      while (!wr_ready) begin
        @(posedge clk_core);
      end
    end
  endtask

  // POINTER CROSSINGS

  task pointer_summary;
    input [8*5-1:0] name;
    input integer   steps;
    input integer   overlaps;
    input integer   foreign;
    input real      margin_ps;
    begin
      errors = errors + overlaps + foreign;
      $display("bound %0d ps, seed %0d: %0s pointer, %0d steps, %0d launched in flight, %0d foreign words, margin %0.0f ps",
               bound_ps, seed, name, steps, overlaps, foreign, margin_ps);
    end
  endtask

  integer round;
  integer stall;

  initial begin
    #(20.3);
    rst_core_n = 1'b1;
    #(3.7);
    rst_lnk_n = 1'b1;
    repeat (20) @(posedge clk_core);

    for (round = 0; round < ROUNDS; round = round + 1) begin
      while (read != written) begin
        @(posedge clk_core);
      end
      repeat ($urandom % 4) @(posedge clk_core);

      // two flits back to back into an empty FIFO, then a stall
      write_flit;
      write_flit;
      wr_valid <= 1'b0;
      stall = $urandom % 6;
      repeat (stall) @(posedge clk_core);
      if (round % 8 == 7) begin
        repeat (5) write_flit;
        wr_valid <= 1'b0;
      end
    end

    repeat (100) @(posedge clk_lnk);
    if (read != written) begin
      errors = errors + 1;
      $display("%0d flits written, %0d read", written, read);
    end
    $display("bound %0d ps, seed %0d: %0d flits written, %0d read, %0d errors", bound_ps, seed, written, read, errors);
    pointer_summary("write", dut.u_write_gray_sync.steps, dut.u_write_gray_sync.overlaps,
                    dut.u_write_gray_sync.foreign, dut.u_write_gray_sync.margin_ps);
    pointer_summary("read", dut.u_read_gray_sync.steps, dut.u_read_gray_sync.overlaps,
                    dut.u_read_gray_sync.foreign, dut.u_read_gray_sync.margin_ps);
    if (errors != 0) begin
      $display("GRAY FAIL");
      $fatal(1);
    end
    $display("GRAY PASS");
    $finish;
  end

  initial begin
    #(1000000.0);
    $display("watchdog expired with %0d flits written and %0d read", written, read);
    $display("GRAY FAIL");
    $fatal(1);
  end

endmodule
