// Reset synchronizer

module reset_synchronizer (
    input  logic clk,
    input  logic rst_n,
    output logic rst
);

    logic [1:0] sync_stage;

    // Sample the raw reset through two stages
    always_ff @(posedge clk)
        sync_stage <= {sync_stage[0], rst_n};

    assign rst = ~sync_stage[1];

endmodule
