module pmt_frame_miter (
    input logic       core_clk,
    input logic       cam_clk_pad,
    input logic       pmt_clk_pad,
    input logic       spi_clk_pad,
    input logic       out_clk_div,
    input logic       rst_n_pad,
    input logic       test_mode,
    input logic       reset_core,
    input logic       reset_cam,
    input logic       reset_pmt,
    input logic [3:0] reset_part,
    input logic       cam_frame_pad,
    input logic       pmt_frame_pad,
    input logic       head_pop
);

    typedef struct packed {
        logic       cam_clk;
        logic       pmt_clk;
        logic       spi_clk;
        logic       out_clk;
        logic       cam_frame_core;
        logic       pmt_frame_core;
        logic       reg_rst_n;
        logic       core_rst_n;
        logic       link_core_rst_n;
        logic       link_cam_rst_n;
        logic       link_pmt_rst_n;
        logic       spi_rst_n;
        logic [3:0] part_rst_n;
        logic       link_reset_held;
    } reset_outputs_t;

    typedef struct packed {
        logic       head_valid;
        logic       head_closed;
        logic       head_has_frame;
        logic [3:0] head_frame;
        logic       head_has_window;
        logic [3:0] head_window;
        logic [7:0] head_number;
        logic       unpaired;
        logic       busy;
    } pairing_outputs_t;

    reset_outputs_t   design_reset;
    reset_outputs_t   mutant_reset;
    pairing_outputs_t design_pairing;
    pairing_outputs_t mutant_pairing;
    logic [1:0]       released_edges;

    // the sby script takes the reset off the mutant side's first stage after flattening
    clock_reset design_side (
        .core_clk        (core_clk),
        .cam_clk_pad     (cam_clk_pad),
        .pmt_clk_pad     (pmt_clk_pad),
        .spi_clk_pad     (spi_clk_pad),
        .out_clk_div     (out_clk_div),
        .cam_clk         (design_reset.cam_clk),
        .pmt_clk         (design_reset.pmt_clk),
        .spi_clk         (design_reset.spi_clk),
        .out_clk         (design_reset.out_clk),
        .rst_n_pad       (rst_n_pad),
        .test_mode       (test_mode),
        .reset_core      (reset_core),
        .reset_cam       (reset_cam),
        .reset_pmt       (reset_pmt),
        .reset_part      (reset_part),
        .cam_frame_pad   (cam_frame_pad),
        .pmt_frame_pad   (pmt_frame_pad),
        .cam_frame_core  (design_reset.cam_frame_core),
        .pmt_frame_core  (design_reset.pmt_frame_core),
        .reg_rst_n       (design_reset.reg_rst_n),
        .core_rst_n      (design_reset.core_rst_n),
        .link_core_rst_n (design_reset.link_core_rst_n),
        .link_cam_rst_n  (design_reset.link_cam_rst_n),
        .link_pmt_rst_n  (design_reset.link_pmt_rst_n),
        .spi_rst_n       (design_reset.spi_rst_n),
        .part_rst_n      (design_reset.part_rst_n),
        .link_reset_held (design_reset.link_reset_held)
    );

    clock_reset mutant_side (
        .core_clk        (core_clk),
        .cam_clk_pad     (cam_clk_pad),
        .pmt_clk_pad     (pmt_clk_pad),
        .spi_clk_pad     (spi_clk_pad),
        .out_clk_div     (out_clk_div),
        .cam_clk         (mutant_reset.cam_clk),
        .pmt_clk         (mutant_reset.pmt_clk),
        .spi_clk         (mutant_reset.spi_clk),
        .out_clk         (mutant_reset.out_clk),
        .rst_n_pad       (rst_n_pad),
        .test_mode       (test_mode),
        .reset_core      (reset_core),
        .reset_cam       (reset_cam),
        .reset_pmt       (reset_pmt),
        .reset_part      (reset_part),
        .cam_frame_pad   (cam_frame_pad),
        .pmt_frame_pad   (pmt_frame_pad),
        .cam_frame_core  (mutant_reset.cam_frame_core),
        .pmt_frame_core  (mutant_reset.pmt_frame_core),
        .reg_rst_n       (mutant_reset.reg_rst_n),
        .core_rst_n      (mutant_reset.core_rst_n),
        .link_core_rst_n (mutant_reset.link_core_rst_n),
        .link_cam_rst_n  (mutant_reset.link_cam_rst_n),
        .link_pmt_rst_n  (mutant_reset.link_pmt_rst_n),
        .spi_rst_n       (mutant_reset.spi_rst_n),
        .part_rst_n      (mutant_reset.part_rst_n),
        .link_reset_held (mutant_reset.link_reset_held)
    );

    // the only consumer of pmt_frame_core, as the event builder connects it
    trigger_pairing design_pairing_unit (
        .core_clk        (core_clk),
        .rst_n           (design_reset.link_core_rst_n),
        .cam_frame_core  (design_reset.cam_frame_core),
        .pmt_frame_core  (design_reset.pmt_frame_core),
        .head_valid      (design_pairing.head_valid),
        .head_closed     (design_pairing.head_closed),
        .head_has_frame  (design_pairing.head_has_frame),
        .head_frame      (design_pairing.head_frame),
        .head_has_window (design_pairing.head_has_window),
        .head_window     (design_pairing.head_window),
        .head_number     (design_pairing.head_number),
        .head_pop        (head_pop),
        .unpaired        (design_pairing.unpaired),
        .busy            (design_pairing.busy)
    );

    trigger_pairing mutant_pairing_unit (
        .core_clk        (core_clk),
        .rst_n           (mutant_reset.link_core_rst_n),
        .cam_frame_core  (mutant_reset.cam_frame_core),
        .pmt_frame_core  (mutant_reset.pmt_frame_core),
        .head_valid      (mutant_pairing.head_valid),
        .head_closed     (mutant_pairing.head_closed),
        .head_has_frame  (mutant_pairing.head_has_frame),
        .head_frame      (mutant_pairing.head_frame),
        .head_has_window (mutant_pairing.head_has_window),
        .head_window     (mutant_pairing.head_window),
        .head_number     (mutant_pairing.head_number),
        .head_pop        (head_pop),
        .unpaired        (mutant_pairing.unpaired),
        .busy            (mutant_pairing.busy)
    );

    // start in reset with the clocks low
    // the pairing entries have no reset, so both sides start from the same contents
    logic first;

    first_step u_first (
        .first (first)
    );

    always_comb begin
        if (first) begin
            assume (!rst_n_pad);
            assume (!core_clk);
            assume (!cam_clk_pad);
            assume (!pmt_clk_pad);
            assume (!spi_clk_pad);
            assume (!out_clk_div);
        end
    end

    for (genvar entry = 0; entry < 4; entry++) begin : g_start
        always_comb begin
            if (first) begin
                assume (mutant_pairing_unit.entry_has_frame[entry] == design_pairing_unit.entry_has_frame[entry]);
                assume (mutant_pairing_unit.entry_frame[entry] == design_pairing_unit.entry_frame[entry]);
                assume (mutant_pairing_unit.entry_has_window[entry] == design_pairing_unit.entry_has_window[entry]);
                assume (mutant_pairing_unit.entry_window[entry] == design_pairing_unit.entry_window[entry]);
                assume (mutant_pairing_unit.entry_number[entry] == design_pairing_unit.entry_number[entry]);
            end
        end
    end

    // functional mode
    always_comb begin
        assume (!test_mode);
    end

    // the register file clears its link requests with reg_rst_n and cannot set them again in the
    // first two edges after the release (reset_request_check)
    release_edges u_edges (
        .core_clk  (core_clk),
        .reg_rst_n (design_reset.reg_rst_n),
        .count     (released_edges)
    );

    always_comb begin
        if (released_edges < 2'd2) begin
            assume (!reset_core && !reset_cam && !reset_pmt);
        end
    end

    // clock_reset outputs, pmt_frame_core while the pairing is out of reset
    reset_outputs_t design_compared;
    reset_outputs_t mutant_compared;

    always_comb begin
        design_compared = design_reset;
        mutant_compared = mutant_reset;
`ifndef NO_EXCEPTION
        if (!design_reset.link_core_rst_n) begin
            design_compared.pmt_frame_core = 1'b0;
            mutant_compared.pmt_frame_core = 1'b0;
        end
`endif
        reset_outputs_equal: assert (mutant_compared == design_compared);
    end

    // pairing outputs
    always_comb begin
        pairing_outputs_equal: assert (mutant_pairing == design_pairing);
    end

    // synchronizers and link release by edges since reg_rst_n, which make the proof inductive
    always_comb begin
        assert (mutant_side.quiet_count == design_side.quiet_count);
        if (released_edges == 2'd0) begin
            assert (design_side.quiet_count == 4'd10);
            assert (design_side.u_pmt_frame_sync.stage1 == 1'b0);
            assert (design_side.u_cam_frame_sync.stage1 == 1'b0);
        end
        if (released_edges == 2'd1) begin
            assert (design_side.quiet_count == 4'd9);
            assert (mutant_side.u_pmt_frame_sync.stage1 == design_side.u_pmt_frame_sync.stage1);
        end
        if (released_edges < 2'd2) begin
            assert (design_side.u_pmt_frame_sync.q == 1'b0);
            assert (mutant_side.u_pmt_frame_sync.q == 1'b0 || released_edges == 2'd1);
            assert (design_side.u_cam_frame_sync.q == 1'b0);
            assert (design_side.link_reset_held);
            assert (!design_side.u_link_core_sync.stage1 && !design_side.u_link_core_sync.stage2);
            assert (!mutant_side.u_link_core_sync.stage1 && !mutant_side.u_link_core_sync.stage2);
        end else begin
            assert (mutant_side.u_pmt_frame_sync.stage1 == design_side.u_pmt_frame_sync.stage1);
            assert (mutant_side.u_pmt_frame_sync.q == design_side.u_pmt_frame_sync.q);
        end
    end

    always_comb begin
        assert (mutant_side.u_reg_sync.stage1 == design_side.u_reg_sync.stage1);
        assert (mutant_side.u_reg_sync.stage2 == design_side.u_reg_sync.stage2);
        assert (mutant_side.u_spi_sync.stage1 == design_side.u_spi_sync.stage1);
        assert (mutant_side.u_spi_sync.stage2 == design_side.u_spi_sync.stage2);
        assert (mutant_side.u_core_sync.stage1 == design_side.u_core_sync.stage1);
        assert (mutant_side.u_core_sync.stage2 == design_side.u_core_sync.stage2);
        assert (mutant_side.u_link_core_sync.stage1 == design_side.u_link_core_sync.stage1);
        assert (mutant_side.u_link_core_sync.stage2 == design_side.u_link_core_sync.stage2);
        assert (mutant_side.u_cam_sync.stage1 == design_side.u_cam_sync.stage1);
        assert (mutant_side.u_cam_sync.stage2 == design_side.u_cam_sync.stage2);
        assert (mutant_side.u_link_cam_sync.stage1 == design_side.u_link_cam_sync.stage1);
        assert (mutant_side.u_link_cam_sync.stage2 == design_side.u_link_cam_sync.stage2);
        assert (mutant_side.u_pmt_sync.stage1 == design_side.u_pmt_sync.stage1);
        assert (mutant_side.u_pmt_sync.stage2 == design_side.u_pmt_sync.stage2);
        assert (mutant_side.u_link_pmt_sync.stage1 == design_side.u_link_pmt_sync.stage1);
        assert (mutant_side.u_link_pmt_sync.stage2 == design_side.u_link_pmt_sync.stage2);
        assert (mutant_side.u_cam_frame_sync.stage1 == design_side.u_cam_frame_sync.stage1);
        assert (mutant_side.u_cam_frame_sync.q == design_side.u_cam_frame_sync.q);
        assert (mutant_side.link_reset_held == design_side.link_reset_held);
        assert (released_edges == 2'd0 || design_side.reg_rst_n);
    end

    // pairing registers
    always_comb begin
        assert (mutant_pairing_unit.cam_last == design_pairing_unit.cam_last);
        assert (mutant_pairing_unit.pmt_last == design_pairing_unit.pmt_last);
        assert (mutant_pairing_unit.frame_count == design_pairing_unit.frame_count);
        assert (mutant_pairing_unit.window_count == design_pairing_unit.window_count);
        assert (mutant_pairing_unit.open == design_pairing_unit.open);
        assert (mutant_pairing_unit.open_has_frame == design_pairing_unit.open_has_frame);
        assert (mutant_pairing_unit.open_frame == design_pairing_unit.open_frame);
        assert (mutant_pairing_unit.open_window == design_pairing_unit.open_window);
        assert (mutant_pairing_unit.open_number == design_pairing_unit.open_number);
        assert (mutant_pairing_unit.open_age == design_pairing_unit.open_age);
        assert (mutant_pairing_unit.trigger_count == design_pairing_unit.trigger_count);
        assert (mutant_pairing_unit.read_pointer == design_pairing_unit.read_pointer);
        assert (mutant_pairing_unit.write_pointer == design_pairing_unit.write_pointer);
        assert (mutant_pairing_unit.fill == design_pairing_unit.fill);
    end

    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
        always_comb begin
            assert (mutant_pairing_unit.entry_has_frame[entry] == design_pairing_unit.entry_has_frame[entry]);
            assert (mutant_pairing_unit.entry_frame[entry] == design_pairing_unit.entry_frame[entry]);
            assert (mutant_pairing_unit.entry_has_window[entry] == design_pairing_unit.entry_has_window[entry]);
            assert (mutant_pairing_unit.entry_window[entry] == design_pairing_unit.entry_window[entry]);
            assert (mutant_pairing_unit.entry_number[entry] == design_pairing_unit.entry_number[entry]);
        end
    end

endmodule
