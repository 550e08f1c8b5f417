// ===========================================================================
// sequencer_props.sv : sequencer properties around aborts and clear passes
// ===========================================================================

module sequencer_props (
    input wire        clk,
    input wire        rst_n,
    input wire        desc_valid,
    input wire [31:0] desc_data,
    input wire        cfg_enable,
    input wire        burst_start,
    input wire        burst_take,
    input wire        burst_active,
    input wire        sweep_end,
    input wire [2:0]  lane_busy,
    input wire [2:0]  store_busy,
    input wire [2:0]  pass_done,
    input wire [2:0]  rank_done
);

    wire        desc_ready;
    wire        gen_req;
    wire [6:0]  gen_addr;
    wire        desc_armed;
    wire        desc_drop;
    wire        desc_last;
    wire [3:0]  desc_beam;
    wire [11:0] desc_length_m1;
    wire        kill;
    wire [15:0] visited;
    wire        clear_start;
    wire        rank_start;
    wire        ev_desc_dropped;
    wire        ev_aborted;
    wire        ev_ranked;
    wire        st_clearing;
    wire        st_sweep_open;
    wire        st_ranking;

    bme_scan_sequencer #(
        .PANELS (3)
    ) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .desc_valid      (desc_valid),
        .desc_data       (desc_data),
        .desc_ready      (desc_ready),
        .cfg_enable      (cfg_enable),
        .gen_req         (gen_req),
        .gen_addr        (gen_addr),
        .desc_armed      (desc_armed),
        .desc_drop       (desc_drop),
        .desc_last       (desc_last),
        .desc_beam       (desc_beam),
        .desc_length_m1  (desc_length_m1),
        .kill            (kill),
        .burst_start     (burst_start),
        .burst_take      (burst_take),
        .burst_active    (burst_active),
        .sweep_end       (sweep_end),
        .visited         (visited),
        .lane_busy       (lane_busy),
        .store_busy      (store_busy),
        .pass_done       (pass_done),
        .rank_done       (rank_done),
        .clear_start     (clear_start),
        .rank_start      (rank_start),
        .ev_desc_dropped (ev_desc_dropped),
        .ev_aborted      (ev_aborted),
        .ev_ranked       (ev_ranked),
        .st_clearing     (st_clearing),
        .st_sweep_open   (st_sweep_open),
        .st_ranking      (st_ranking)
    );

    // Start and the enable of the previous cycle
    reg start          = 1'b1;
    reg enable_sampled = 1'b0;

    always @(posedge clk) begin
        start          <= 1'b0;
        enable_sampled <= cfg_enable;
    end

    // Every input is free after the first cycle, which is a reset
    always @(*) begin
        if (start) begin
            assume (!rst_n);
        end

        if (!start && rst_n) begin
            assert (!(desc_ready && !enable_sampled));
            assert (!(gen_req && st_clearing));
            assert (!(desc_armed && st_clearing));
            assert (!(st_clearing && (st_sweep_open || st_ranking)));
        end
    end

endmodule
