// Opens the activity file of the design at a point of the run, bound into the top testbench.
module power_dump (
  input logic sustained
);

  // The simulator's activity file counts from $dumpvars to the end of the run
  // and ignores $dumpoff, so a window that ends before the run does is taken
  // as the difference of two runs, one opened at each end of the window.
  string file;
  string from;

  initial begin
    if ($value$plusargs("power_file=%s", file)) begin
      from = "run";
      void'($value$plusargs("power_from=%s", from));
      case (from)
        "run": ;
        "window_start": @(posedge sustained);
        "window_end": begin
          @(posedge sustained);
          @(negedge sustained);
        end
        default: begin
          $display("BENCH FAIL: unknown +power_from=%s", from);
          $finish;
        end
      endcase
      $display("POWER dump %s opened at %.3f ns", from, $realtime);
      $dumpfile(file);
      $dumpvars(0, sic_top_tb.dut);
    end
  end

  final begin
    if (file != "") begin
      $display("POWER dump %s closed at %.3f ns", from, $realtime);
    end
  end

endmodule

bind sic_top_tb power_dump u_power_dump (
  .sustained (sustained)
);
