// Workload activity dump

module petalite_workload_dump;

    string saif_file;

    // open the SAIF named by +saif=, since the bench itself never dumps
    initial begin
        if ($value$plusargs("saif=%s", saif_file)) begin
            $dumpfile(saif_file);
            $dumpvars;
        end
    end

endmodule

bind petalite_tb petalite_workload_dump u_workload_dump ();
