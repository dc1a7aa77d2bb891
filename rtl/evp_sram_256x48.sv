module evp_sram_256x48 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  addr,
    input  logic [47:0] wdata,
    input  logic [47:0] wmask,
    output logic [47:0] rdata
);
    assign rdata = '0;
endmodule
