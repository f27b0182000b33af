module output_link (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        reg_rst_n,
    input  logic        scan_en,
    input  logic        reset_core_next,

    output logic        out_clk_div,
    input  logic        out_clk,

    input  logic        in_valid,
    output logic        in_ready,
    input  logic [15:0] in_word,
    input  logic [1:0]  in_last,

    output logic [15:0] out_data,
    output logic        out_valid,
    output logic        sent_track,
    output logic        sent_event
);

    logic [17:0] storage [32];
    logic [5:0]  write_pointer;
    logic [5:0]  read_pointer;
    logic [5:0]  published_pointer;
    logic        fifo_empty;
    logic        empty;
    logic        output_hold;
    logic        link_request;
    logic [1:0]  out_last;

    // out_clk divider
    // it takes the register file's reset, so out_clk keeps running through a core reset.
    // it is held low during rst_n, so that rst_n forces no rising edge on out_clk: a high out_clk
    // falls at once, which no receiver samples, and the first edge after the release is a rising one,
    // at which out_valid is low.
    always_ff @(posedge core_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            out_clk_div <= 1'b0;
        end else begin
            out_clk_div <= ~out_clk_div;
        end
    end

    // fifo write on core_clk
    assign in_ready = (write_pointer - read_pointer) != 6'd32;

    // each entry on its own gated clock, opened only for a write to it
    for (genvar entry = 0; entry < 32; entry++) begin : g_entry
        logic        write_here;
        logic        entry_clk;
        logic [17:0] entry_word;

        assign write_here = in_valid & in_ready & (write_pointer[4:0] == 5'(entry));

        clock_gate u_gate (
            .clk         (core_clk),
            .enable      (write_here),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        // the entry keeps its own load condition, so a gate opened by a metal fix changes nothing
        always_ff @(posedge entry_clk) begin
            if (write_here) begin
                entry_word <= {in_last, in_word};
            end
        end

        assign storage[entry] = entry_word;
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
        end else if (in_valid && in_ready) begin
            write_pointer <= write_pointer + 1'b1;
        end
    end

    // the read side takes the write pointer only from core edges at which out_clk rises, so nothing
    // it reads changes at the core edge that makes its falling edge, and no hold race is left.
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            published_pointer <= '0;
        end else if (!out_clk_div) begin
            published_pointer <= write_pointer;
        end
    end

    // hold after rst_n
    // it ends only where out_clk rises, like published_pointer, and only at the second such edge
    // after the release. out_clk is low during rst_n, so the falling-edge registers see their first
    // edge after the release, and the hold clears them there: a simulation that starts in reset
    // gives their asynchronous clear no edge.
    logic hold_armed;

    always_ff @(posedge core_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            hold_armed <= 1'b0;
            output_hold <= 1'b1;
        end else if (!out_clk_div) begin
            hold_armed <= 1'b1;
            if (hold_armed) begin
                output_hold <= 1'b0;
            end
        end
    end

    // core reset's request for the read side
    // it takes the counter's next value only where out_clk rises, so it changes with the request at
    // those edges and one edge late otherwise, and never at an edge that clocks the output registers
    always_ff @(posedge core_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            link_request <= 1'b0;
        end else if (!out_clk_div) begin
            link_request <= reset_core_next;
        end
    end

    // fifo read and output registers on the falling edge of out_clk
    // out_clk is core_clk divided, so these paths are timed as one clock family and need no synchronizer.
    // the core reset clears only the pointers, so the word on the pins finishes its cycle.
    // the output registers also see the fifo empty while the link's copy of the core reset's request
    // stands, so no word starts at an edge that the reset's clear of the pointers may not reach in time.
    // the read pointer, which that clear holds, keeps the fifo's own compare.
    assign fifo_empty = (published_pointer == read_pointer);
    assign empty = fifo_empty | link_request;

    always_ff @(negedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
        end else if (output_hold) begin
            read_pointer <= '0;
        end else if (!fifo_empty) begin
            read_pointer <= read_pointer + 1'b1;
        end
    end

    always_ff @(negedge out_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            out_data <= '0;
            out_valid <= 1'b0;
            out_last <= 2'b00;
        end else if (output_hold) begin
            out_data <= '0;
            out_valid <= 1'b0;
            out_last <= 2'b00;
        end else begin
            out_valid <= ~empty;
            if (!empty) begin
                {out_last, out_data} <= storage[read_pointer[4:0]];
            end
        end
    end

    // records sent
    // a record counts once its last word is on the pins, read at the core edge where out_clk rises
    always_ff @(posedge core_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            sent_track <= 1'b0;
            sent_event <= 1'b0;
        end else begin
            sent_track <= ~out_clk_div & out_valid & out_last[0];
            sent_event <= ~out_clk_div & out_valid & out_last[1];
        end
    end

endmodule
