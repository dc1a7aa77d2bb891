module evp_sram_256x64 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  addr,
    input  logic [63:0] wdata,
    input  logic [63:0] wmask,
    output logic [63:0] rdata
);
    assign rdata = '0;
endmodule
