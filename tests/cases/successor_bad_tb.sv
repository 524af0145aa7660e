// Bad input for the retention successor checks: two grants in a row.
module successor_bad_tb;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg grant = 1'b0;

  always #0.5 clk = ~clk;

  wlr_retention dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .link_running    (1'b1),
    .restart_pending (1'b0),
    .grant           (grant),
    .commit          (1'b0),
    .replay_advance  (1'b0),
    .replay_jump     (1'b0),
    .replay_taken    (1'b0),
    .lnk_down        (1'b0),
    .rx_valid        (1'b0),
    .rx_kind         (2'd0),
    .rx_data         (64'd0),
    .packet_valid    (),
    .packet_kind     (),
    .packet_data     (),
    .tail            (),
    .head            (),
    .replay          (),
    .replay_bank     (),
    .held            (),
    .log_full        (),
    .pending         (),
    .passed          (),
    .replay_request  (),
    .generation      (),
    .ready           (),
    .ack_ignored     (),
    .nak_count       (),
    .busy            ()
  );

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    grant = 1'b1;
    repeat (2) @(negedge clk);
    grant = 1'b0;
    repeat (2) @(negedge clk);
    $display("no assertion fired");
    $finish;
  end

endmodule
