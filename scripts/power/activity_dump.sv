// Dumps the design's signals over the bench's steady window and ends the run there, for power
module activity_dump;

    string file_name;
    real   from_ns;
    real   to_ns;

    initial begin
        if ($value$plusargs("dump_file=%s", file_name) && $value$plusargs("dump_from_ns=%f", from_ns)
                && $value$plusargs("dump_to_ns=%f", to_ns)) begin
            $dumpfile(file_name);
            #(from_ns);
            $dumpvars(0, puv_tb.dut);
            #(to_ns - from_ns);
            $dumpflush;
            $finish;
        end
    end

endmodule
