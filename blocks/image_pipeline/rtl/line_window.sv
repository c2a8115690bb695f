// Line buffers and window of one plane

module line_window #(
    parameter int KERNEL     = 5,
    parameter int PIXEL_BITS = 8,
    parameter int ADDR_BITS  = 8,
    parameter int DROP       = 0,
    localparam int LINES     = KERNEL - 1,
    localparam int SLOT_BITS = (LINES > 1) ? $clog2(LINES) : 1
) (
    input  logic                                   clk,
    input  logic                                   rst,

    input  logic                                   read_cmd,
    input  logic                                   write_cmd,
    input  logic [ADDR_BITS-1:0]                   addr,
    input  logic [SLOT_BITS-1:0]                   write_slot,
    input  logic [PIXEL_BITS-1:0]                  pixel,

    input  logic                                   read_done,
    input  logic                                   column_valid,
    input  logic                                   column_odd,
    input  logic [SLOT_BITS-1:0]                   column_slot,
    input  logic [PIXEL_BITS-1:0]                  column_pixel,

    output logic [KERNEL*KERNEL-1:0][PIXEL_BITS-1:0] window
);

    logic [PIXEL_BITS-1:0]                  even_pixel;
    logic [LINES-1:0][2*PIXEL_BITS-1:0]     read_data;
    logic [KERNEL-1:0][PIXEL_BITS-1:0]      column;

    // Hold the even pixel of each pair for the write
    always_ff @(posedge clk)
        if (read_cmd)
            even_pixel <= pixel;

    for (genvar line = 0; line < LINES; line++) begin : g_line
        logic                 ram_ce;
        logic                 ram_we;
        logic [ADDR_BITS-1:0] ram_addr;
        logic [31:0]          ram_wdata;
        logic [31:0]          ram_rdata;
        logic                 selected;

        assign selected = write_cmd && write_slot == SLOT_BITS'(line);

        // Register the macro pins beside each macro. The keep stops
        // synthesis from sharing them between planes.
        (* keep *)
        always_ff @(posedge clk) begin
            if (rst)
                ram_ce <= 1'b0;
            else
                ram_ce <= read_cmd | selected;
        end

        (* keep *)
        always_ff @(posedge clk) begin
            if (read_cmd || selected) begin
                ram_we   <= selected;
                ram_addr <= addr;
            end
        end

        // The drop loads the even pixel of a pair straight into the low half
        // of the write word, so it needs no register of its own.
        always_ff @(posedge clk) begin
            if (selected)
                ram_wdata <= 32'({pixel, (DROP != 0) ? ram_wdata[PIXEL_BITS-1:0] : even_pixel});
            else if (DROP != 0 && read_cmd && write_slot == SLOT_BITS'(line))
                ram_wdata[PIXEL_BITS-1:0] <= pixel;
        end

        fakeram7_256x32 u_ram (
            .clk     (clk),
            .ce_in   (ram_ce),
            .we_in   (ram_we),
            .addr_in (8'(ram_addr)),
            .wd_in   (ram_wdata),
            .rd_out  (ram_rdata)
        );

        // Capture read data in the cycle after the read. The drop takes the
        // capture enable from this macro's own pin registers, one flop beside
        // each macro, instead of the read_done that every line buffer shares.
        if (DROP != 0) begin : g_local_capture
            logic read_capture;

            always_ff @(posedge clk)
                read_capture <= ram_ce && !ram_we;

            always_ff @(posedge clk)
                if (read_capture)
                    read_data[line] <= ram_rdata[2*PIXEL_BITS-1:0];
        end else begin : g_shared_capture
            always_ff @(posedge clk)
                if (read_done)
                    read_data[line] <= ram_rdata[2*PIXEL_BITS-1:0];
        end
    end

    // Assemble the column, oldest row first
    logic [SLOT_BITS:0]      slot;
    logic [2*PIXEL_BITS-1:0] word;

    always_comb begin
        slot = '0;
        word = '0;
        for (int row = 0; row < LINES; row++) begin
            slot = (SLOT_BITS+1)'(column_slot) + (SLOT_BITS+1)'(row);
            if (slot >= (SLOT_BITS+1)'(LINES))
                slot = slot - (SLOT_BITS+1)'(LINES);
            word = read_data[slot[SLOT_BITS-1:0]];
            column[row] = column_odd ? word[2*PIXEL_BITS-1:PIXEL_BITS] : word[PIXEL_BITS-1:0];
        end
        column[KERNEL-1] = column_pixel;
    end

    // Shift the window left by one column
    always_ff @(posedge clk) begin
        if (column_valid) begin
            for (int row = 0; row < KERNEL; row++) begin
                for (int col = 0; col < KERNEL - 1; col++)
                    window[row*KERNEL + col] <= window[row*KERNEL + col + 1];
                window[row*KERNEL + KERNEL - 1] <= column[row];
            end
        end
    end

endmodule
