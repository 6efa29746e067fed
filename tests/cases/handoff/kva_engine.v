// Final netlist of kva_engine, cut down to its ports, for the abstract check's own test
module kva_engine (axi_arvalid,
    clk,
    res_tvalid,
    rst_n,
    scan_in);
 output axi_arvalid;
 input clk;
 output res_tvalid;
 input rst_n;
 input [1:0] scan_in;

 wire _000_;
endmodule
