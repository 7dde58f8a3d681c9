module powerup_tb;
  timeunit 1ns;
  timeprecision 1ps;

  okara_eq_tb bench ();

  // The bench asserts both resets at 1 ns, so the outputs at 0.5 ns show the block's start state. An unknown
  // output there means that the run did not start from a drawn state, and the run fails.
  initial begin
    #0.5;
    $display("start state: in_ready %b out_valid %b out_first %b out_last %b out_data %h ring_out_valid %b",
             bench.in_ready, bench.out_valid, bench.out_first, bench.out_last, bench.out_data,
             bench.ring_out_valid);
    if ($isunknown({bench.in_ready, bench.out_valid, bench.out_first, bench.out_last, bench.out_data,
                    bench.ring_out_valid, bench.ring_out_data})) begin
      $display("BENCH FAIL power-up: outputs unknown before reset, so no start state was drawn");
      $fatal(1);
    end
  end

endmodule
