module flash_spi #(
    parameter DESELECT_CYCLES = 8
) (
    input  wire       clk,
    input  wire       rst,

    input  wire       start,
    input  wire [7:0] tx_data,
    input  wire       last,
    output wire       ready,
    output reg        rx_valid,
    output reg  [7:0] rx_data,

    output reg        spi_clk,
    output reg        spi_cs_n,
    output reg        spi_mosi,
    input  wire       spi_miso
);

    localparam IDLE    = 2'd0;
    localparam SHIFT   = 2'd1;
    localparam RELEASE = 2'd2;
    localparam GAP     = 2'd3;

    reg [1:0] state;
    reg [1:0] phase;
    reg [2:0] bit_count;
    reg [7:0] shift;
    reg       end_after;
    reg [3:0] gap_count;
    reg       miso_sample;

    assign ready = (state == IDLE);

    // miso is taken at the edge that raises spi_clk, two bus cycles after the falling edge that launched it
    always @(posedge clk)
        miso_sample <= spi_miso;

    always @(posedge clk)
        if (rst) begin
            state     <= GAP;
            phase     <= 2'd0;
            bit_count <= 3'd0;
            shift     <= 8'd0;
            end_after <= 1'b0;
            gap_count <= 4'd0;
            rx_valid  <= 1'b0;
            rx_data   <= 8'd0;
            spi_clk   <= 1'b0;

            // a reset in a high phase lowers the clock first and the select one edge later, as RELEASE does,
            // so that the part never sees the two change together. GAP then keeps the deselect time.
            if (!spi_clk) begin
                spi_cs_n <= 1'b1;
                spi_mosi <= 1'b0;
            end
        end else begin
            rx_valid <= 1'b0;

            case (state)
                IDLE:
                    if (start) begin
                        spi_cs_n  <= 1'b0;
                        spi_mosi  <= tx_data[7];
                        shift     <= tx_data;
                        end_after <= last;
                        phase     <= 2'd0;
                        bit_count <= 3'd0;
                        state     <= SHIFT;
                    end

                SHIFT: begin
                    phase <= phase + 2'd1;
                    case (phase)
                        2'd1: spi_clk <= 1'b1;
                        2'd2: shift <= {shift[6:0], miso_sample};
                        2'd3: begin
                            spi_clk   <= 1'b0;
                            bit_count <= bit_count + 3'd1;
                            if (bit_count == 3'd7) begin
                                rx_valid <= 1'b1;
                                rx_data  <= shift;
                                state    <= end_after ? RELEASE : IDLE;
                            end else begin
                                spi_mosi <= shift[7];
                            end
                        end
                        default: ;
                    endcase
                end

                // chip select rises one cycle after the last falling edge, because the clock path through USRMCLK is slower than a plain pin
                RELEASE: begin
                    spi_cs_n  <= 1'b1;
                    gap_count <= 4'd0;
                    state     <= GAP;
                end

                GAP: begin
                    gap_count <= gap_count + 4'd1;
                    if (gap_count == DESELECT_CYCLES - 1)
                        state <= IDLE;
                end
            endcase
        end

endmodule
