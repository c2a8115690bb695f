// Register bus and register file

module bus_registers #(
    parameter int PLANES     = 3,
    parameter int KERNEL     = 5,
    parameter int PIXEL_BITS = 8,
    parameter int COEF_BITS  = 8,
    parameter int SIZE_BITS  = 10,
    parameter int SHIFT_BITS = 5,
    parameter int COUNT_BITS = 16,
    parameter int DROP       = 0,
    localparam int TAPS       = PLANES * KERNEL * KERNEL,
    localparam int CONFIG_BITS = 1 + SHIFT_BITS + 2 * SIZE_BITS + TAPS * COEF_BITS,
    localparam int STATUS_BITS = 3 + COUNT_BITS
) (
    input  logic                   clk,
    input  logic                   rst,

    input  logic                   bus_sel,
    input  logic                   bus_write,
    input  logic [7:0]             bus_addr,
    input  logic [31:0]            bus_wdata,
    output logic [31:0]            bus_rdata,
    output logic                   bus_ready,

    output logic                   config_send,
    output logic                   config_load,
    output logic [CONFIG_BITS-1:0] config_data,
    input  logic                   config_idle,

    input  logic                   status_valid,
    input  logic [STATUS_BITS-1:0] status_data
);

    localparam logic [7:0] ADDR_CONTROL     = 8'h00;
    localparam logic [7:0] ADDR_WIDTH       = 8'h01;
    localparam logic [7:0] ADDR_HEIGHT      = 8'h02;
    localparam logic [7:0] ADDR_SHIFT       = 8'h03;
    localparam logic [7:0] ADDR_COMMIT      = 8'h04;
    localparam logic [7:0] ADDR_STATUS      = 8'h05;
    localparam logic [7:0] ADDR_FRAME_COUNT = 8'h06;
    localparam logic [7:0] ADDR_INFO        = 8'h07;
    localparam logic [7:0] ADDR_SCRATCH     = 8'h08;

    logic                                 enable;
    logic [SIZE_BITS-1:0]                 width;
    logic [SIZE_BITS-1:0]                 height;
    logic [SHIFT_BITS-1:0]                shift;
    logic [TAPS-1:0][COEF_BITS-1:0]       coef;
    logic [2:0]                           flags;
    logic [COUNT_BITS-1:0]                frame_count;
    logic                                 committed;
    logic                                 resend;

    logic       access;
    logic       write;
    logic       read;
    logic       coef_hit;
    logic [6:0] coef_index;

    // Decode the access. Only a commit waits while an earlier one is still
    // on its way to the pixel domain, which can take up to a frame.
    logic busy;
    logic commit;

    assign busy       = ~config_idle | resend;
    assign commit     = bus_sel && bus_write && bus_addr == ADDR_COMMIT;
    assign bus_ready  = ~rst & ~(commit & busy);
    assign access     = bus_sel & bus_ready;
    assign write      = access & bus_write;
    assign read       = access & ~bus_write;
    assign coef_index = bus_addr[6:0];
    assign coef_hit   = bus_addr[7] && (32'(coef_index) < TAPS);

    // Configuration registers
    always_ff @(posedge clk) begin
        if (rst) begin
            enable <= 1'b0;
            width  <= '0;
            height <= '0;
            shift  <= '0;
        end else if (write) begin
            case (bus_addr)
                ADDR_CONTROL: enable <= bus_wdata[0];
                ADDR_WIDTH:   width  <= {bus_wdata[SIZE_BITS-1:1], 1'b0};
                ADDR_HEIGHT:  height <= bus_wdata[SIZE_BITS-1:0];
                ADDR_SHIFT:   shift  <= bus_wdata[SHIFT_BITS-1:0];
                default: ;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            coef <= '0;
        else if (write && coef_hit)
            coef[coef_index] <= bus_wdata[COEF_BITS-1:0];
    end

    // Send a commit, or resend the last one after a pixel restart
    assign config_data = {enable, shift, height, width, coef};
    assign config_load = write && bus_addr == ADDR_COMMIT;
    assign config_send = config_load || resend;

    always_ff @(posedge clk) begin
        if (rst)
            committed <= 1'b0;
        else if (config_load)
            committed <= 1'b1;
    end

    always_ff @(posedge clk) begin
        if (rst)
            resend <= 1'b0;
        else if (status_valid && status_data[STATUS_BITS-1] && committed)
            resend <= 1'b1;
        else if (config_idle)
            resend <= 1'b0;
    end

    // Status from the pixel domain
    always_ff @(posedge clk) begin
        if (rst) begin
            flags       <= '0;
            frame_count <= '0;
        end else begin
            if (status_valid)
                frame_count <= status_data[COUNT_BITS-1:0];
            flags <= (flags & ~((write && bus_addr == ADDR_STATUS) ? bus_wdata[2:0] : 3'b000))
                   | (status_valid ? status_data[STATUS_BITS-1 -: 3] : 3'b000);
        end
    end

    // Read data leaves on the falling edge, so a read completes in one cycle
    logic [31:0] read_value;

    always_comb begin
        read_value = '0;
        if (coef_hit)
            read_value = 32'($signed(coef[coef_index]));
        else
            case (bus_addr)
                ADDR_CONTROL:     read_value[0] = enable;
                ADDR_WIDTH:       read_value[SIZE_BITS-1:0] = width;
                ADDR_HEIGHT:      read_value[SIZE_BITS-1:0] = height;
                ADDR_SHIFT:       read_value[SHIFT_BITS-1:0] = shift;
                ADDR_COMMIT:      read_value[0] = busy;
                ADDR_STATUS:      read_value[2:0] = flags;
                ADDR_FRAME_COUNT: read_value[COUNT_BITS-1:0] = frame_count;
                ADDR_INFO:        read_value = {8'(COEF_BITS), 8'(PIXEL_BITS), 8'(KERNEL), 8'(PLANES)};
                default: ;
            endcase
    end

    // The drop adds SCRATCH and ORs it into the read data. The default keeps
    // the read register of the first release as it was.
    if (DROP != 0) begin : g_drop
        logic [31:0] scratch;

        always_ff @(posedge clk) begin
            if (rst)
                scratch <= '0;
            else if (write && bus_addr == ADDR_SCRATCH)
                scratch <= bus_wdata;
        end

        always_ff @(negedge clk) begin
            if (rst)
                bus_rdata <= '0;
            else if (read)
                bus_rdata <= read_value | ((bus_addr == ADDR_SCRATCH) ? scratch : '0);
        end
    end else begin : g_base
        always_ff @(negedge clk) begin
            if (rst)
                bus_rdata <= '0;
            else if (read)
                bus_rdata <= read_value;
        end
    end

endmodule
