`timescale 1ns/1ps

module ceq_power_window;

    ceq_tb bench ();

    string saif_file = "activity.saif";
    string window = "";
    real start_ns = 0.0;
    real end_ns = 0.0;

    // the workload window comes from the power_start_ns and power_end_ns
    // figures of an earlier run; the idle window is the bench's first quiet
    // check, which comes before any slot is armed
    initial begin
        void'($value$plusargs("saif=%s", saif_file));
        void'($value$plusargs("window=%s", window));
        if (window == "figures") begin
            if (!$value$plusargs("start_ns=%f", start_ns) || !$value$plusargs("end_ns=%f", end_ns)) begin
                $display("POWER WINDOW ERROR: +start_ns and +end_ns are needed");
                $finish;
            end
            #(start_ns);
            open_trace();
            #(end_ns - start_ns);
            close_trace();
        end else if (window == "quiet") begin
            wait (bench.expect_quiet);
            start_ns = $realtime;
            open_trace();
            wait (!bench.expect_quiet);
            end_ns = $realtime;
            close_trace();
        end else if (window != "") begin
            $display("POWER WINDOW ERROR: unknown window %s", window);
            $finish;
        end
    end

    task automatic open_trace();
        $display("POWER WINDOW START %0d ps", longint'(start_ns * 1000.0));
        $dumpfile(saif_file);
        $dumpvars(0, bench.dut);
    endtask

    task automatic close_trace();
        $display("POWER WINDOW END %0d ps", longint'(end_ns * 1000.0));
        $finish;
    endtask

endmodule
