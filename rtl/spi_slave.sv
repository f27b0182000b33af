module spi_slave (
    input  logic        spi_clk,
    input  logic        spi_rst_n,
    input  logic        rst_n_pad,
    input  logic        spi_cs_n,
    input  logic        test_mode,
    input  logic        spi_mosi,
    output logic        spi_miso,

    output logic [31:0] transfer_bits,
    output logic        complete,
    output logic        read_request,
    output logic [6:0]  read_address,
    input  logic        read_acknowledge,
    input  logic [15:0] read_data
);

    logic        deselect;
    logic [5:0]  bit_count;
    logic        acknowledge_seen;
    logic [15:0] out_shift;
    logic        intact;

    // bit counter
    // it is cleared while spi_cs_n is high, so the first transfer after a reset needs no spi_clk edge.
    // in shift mode the clear is held off, so the counter shifts like any other scan flip-flop.
    assign deselect = spi_cs_n & ~test_mode;

    always_ff @(posedge spi_clk or posedge deselect) begin
        if (deselect) begin
            bit_count <= '0;
        end else if (bit_count != 6'd63) begin
            bit_count <= bit_count + 1'b1;
        end
    end

    always_ff @(posedge spi_clk) begin
        if (!spi_cs_n) begin
            transfer_bits <= {transfer_bits[30:0], spi_mosi};
        end
    end

    // transfer not cut by a reset
    // the rst_n pin clears it at once, and only the first edge of the next transfer sets it again,
    // so a transfer that rst_n cuts into never completes. the pin is taken ahead of its
    // synchronizer, whose release waits for spi_clk edges and would drop the first transfer too.
    always_ff @(posedge spi_clk or negedge rst_n_pad) begin
        if (!rst_n_pad) begin
            intact <= 1'b0;
        end else if (bit_count == 6'd0) begin
            intact <= 1'b1;
        end
    end

    // exactly 32 bits, with no reset since the first
    always_ff @(posedge spi_clk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            complete <= 1'b0;
        end else if (!spi_cs_n) begin
            complete <= (bit_count == 6'd31) && intact;
        end
    end

    // read handshake, request at the last address bit and dropped at the first data bit
    always_ff @(posedge spi_clk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            read_request <= 1'b0;
            read_address <= '0;
        end else if (!spi_cs_n) begin
            if (bit_count == 6'd7 && !transfer_bits[6] && !acknowledge_seen) begin
                read_request <= 1'b1;
                read_address <= {transfer_bits[5:0], spi_mosi};
            end else if (bit_count == 6'd0 || bit_count == 6'd16) begin
                read_request <= 1'b0;
            end
        end
    end

    sync_2ff u_acknowledge_sync (
        .clk   (spi_clk),
        .rst_n (spi_rst_n),
        .d     (read_acknowledge),
        .q     (acknowledge_seen)
    );

    // miso on the falling edge, data loaded at the edge that starts bit 17
    always_ff @(negedge spi_clk or posedge deselect) begin
        if (deselect) begin
            out_shift <= '0;
        end else if (bit_count == 6'd16) begin
            out_shift <= acknowledge_seen ? read_data : 16'd0;
        end else begin
            out_shift <= {out_shift[14:0], 1'b0};
        end
    end

    assign spi_miso = out_shift[15];

endmodule
