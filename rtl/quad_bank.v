// ----------------------------------------------------------------------------
// quad_bank.v : bank input select, SRAM and read capture
// ----------------------------------------------------------------------------

`include "xbar_defs.vh"

module quad_bank #(
    parameter TAG_WIDTH = `XBAR_TAG_WIDTH
) (
    input  wire                   clk_core,
    input  wire                   rst_core_n,

    input  wire [12:0]            grant,
    input  wire [13*8-1:0]        popped_row,
    input  wire [8*TAG_WIDTH-1:0] popped_tag,
    input  wire [5*64-1:0]        popped_data,

    output reg  [7:0]             capture_lane,
    output reg  [TAG_WIDTH-1:0]   capture_tag,
    output reg  [63:0]            capture_data
);

    // ------------------------------------------------------------------------
    // Registered grant
    // ------------------------------------------------------------------------

    reg [12:0] granted;

    always @(posedge clk_core) begin
        if (!rst_core_n)
            granted <= 13'd0;
        else
            granted <= grant;
    end

    // Read lanes and writers of the granted requester
    wire [7:0] select_lane;
    wire [4:0] select_writer;

    genvar l;
    genvar w;
    generate
        for (l = 0; l < 8; l = l + 1) begin : gen_lane
            assign select_lane[l] = granted[3*(l/2)+l%2];
        end

        for (w = 0; w < 4; w = w + 1) begin : gen_writer
            assign select_writer[w] = granted[3*w+2];
        end
    endgenerate

    assign select_writer[4] = granted[12];

    // ------------------------------------------------------------------------
    // Bank input select
    // ------------------------------------------------------------------------

    reg [7:0]           address;
    reg [63:0]          write_data;
    reg [TAG_WIDTH-1:0] select_tag;
    integer             index;

    always @* begin
        address    = 8'd0;
        write_data = 64'd0;
        select_tag = {TAG_WIDTH{1'b0}};
        for (index = 0; index < 13; index = index + 1)
            address = address | ({8{granted[index]}} & popped_row[8*index +: 8]);
        for (index = 0; index < 5; index = index + 1)
            write_data = write_data | ({64{select_writer[index]}} & popped_data[64*index +: 64]);
        for (index = 0; index < 8; index = index + 1)
            select_tag = select_tag | ({TAG_WIDTH{select_lane[index]}} & popped_tag[TAG_WIDTH*index +: TAG_WIDTH]);
    end

    wire        enable;
    wire        write_enable;
    wire [63:0] read_data;

    assign enable       = |granted;
    assign write_enable = |select_writer;

    sram_256x64 u_sram (
        .clk          (clk_core),
        .enable       (enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data),
        .read_data    (read_data)
    );

    // ------------------------------------------------------------------------
    // Access and capture stages
    // ------------------------------------------------------------------------

    reg [7:0]           access_lane;
    reg [TAG_WIDTH-1:0] access_tag;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            access_lane  <= 8'd0;
            capture_lane <= 8'd0;
        end else begin
            access_lane  <= select_lane;
            capture_lane <= access_lane;
        end
    end

    always @(posedge clk_core) begin
        access_tag   <= select_tag;
        capture_tag  <= access_tag;
        capture_data <= read_data;
    end

endmodule
