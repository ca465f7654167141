// Hammerhead-IFR chip: pad ring, clock and reset structure, and core.
module hammerhead #(
    parameter int LANES = 2
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       adc_clk,
    input  wire [6:0] adc_d0,
    input  wire [6:0] adc_d1,
    input  wire [6:0] adc_d2,
    input  wire [6:0] adc_d3,
    input  wire       spi_sclk,
    input  wire       spi_cs_n,
    input  wire       spi_mosi,
    output wire       spi_miso,
    output wire       sweep_step,
    output wire       sweep_dir,
    input  wire       sweep_lock,
    output wire       irq,
    input  wire       test_mode,
    input  wire       scan_en,
    output wire [5:0] scan_out
);

    // CORE SIDE OF THE PADS
    wire       in_clk;
    wire       in_rst_n;
    wire       in_adc_clk;
    wire [6:0] in_adc_d0;
    wire [6:0] in_adc_d1;
    wire [6:0] in_adc_d2;
    wire [6:0] in_adc_d3;
    wire       in_spi_sclk;
    wire       in_spi_cs_n;
    wire       in_spi_mosi;
    wire       out_spi_miso;
    wire       out_sweep_step;
    wire       out_sweep_dir;
    wire       in_sweep_lock;
    wire       out_irq;
    wire       in_test_mode;
    wire       in_scan_en;
    wire [5:0] chain_end;

    // WEST PADS
    hh_pad_in u_pad_adc_clk (
        .pad(adc_clk),
        .to_core(in_adc_clk)
    );

    hh_pad_in u_pad_adc_d0_0 (
        .pad(adc_d0[0]),
        .to_core(in_adc_d0[0])
    );

    hh_pad_in u_pad_adc_d0_1 (
        .pad(adc_d0[1]),
        .to_core(in_adc_d0[1])
    );

    hh_pad_in u_pad_adc_d0_2 (
        .pad(adc_d0[2]),
        .to_core(in_adc_d0[2])
    );

    hh_pad_in u_pad_adc_d0_3 (
        .pad(adc_d0[3]),
        .to_core(in_adc_d0[3])
    );

    hh_pad_in u_pad_adc_d0_4 (
        .pad(adc_d0[4]),
        .to_core(in_adc_d0[4])
    );

    hh_pad_in u_pad_adc_d0_5 (
        .pad(adc_d0[5]),
        .to_core(in_adc_d0[5])
    );

    hh_pad_in u_pad_adc_d0_6 (
        .pad(adc_d0[6]),
        .to_core(in_adc_d0[6])
    );

    hh_pad_in u_pad_adc_d1_0 (
        .pad(adc_d1[0]),
        .to_core(in_adc_d1[0])
    );

    hh_pad_in u_pad_adc_d1_1 (
        .pad(adc_d1[1]),
        .to_core(in_adc_d1[1])
    );

    hh_pad_in u_pad_adc_d1_2 (
        .pad(adc_d1[2]),
        .to_core(in_adc_d1[2])
    );

    hh_pad_in u_pad_adc_d1_3 (
        .pad(adc_d1[3]),
        .to_core(in_adc_d1[3])
    );

    hh_pad_in u_pad_adc_d1_4 (
        .pad(adc_d1[4]),
        .to_core(in_adc_d1[4])
    );

    hh_pad_in u_pad_adc_d1_5 (
        .pad(adc_d1[5]),
        .to_core(in_adc_d1[5])
    );

    hh_pad_in u_pad_adc_d1_6 (
        .pad(adc_d1[6]),
        .to_core(in_adc_d1[6])
    );

    (* keep *)
    hh_pad_vdd u_pad_vdd_w0 ();

    (* keep *)
    hh_pad_vss u_pad_vss_w0 ();

    (* keep *)
    hh_pad_vdd u_pad_vdd_w1 ();

    (* keep *)
    hh_pad_vss u_pad_vss_w1 ();

    (* keep *)
    hh_pad_iovdd u_pad_iovdd_w0 ();

    (* keep *)
    hh_pad_iovss u_pad_iovss_w0 ();

    // SOUTH PADS
    hh_pad_in u_pad_clk (
        .pad(clk),
        .to_core(in_clk)
    );

    hh_pad_in u_pad_adc_d2_0 (
        .pad(adc_d2[0]),
        .to_core(in_adc_d2[0])
    );

    hh_pad_in u_pad_adc_d2_1 (
        .pad(adc_d2[1]),
        .to_core(in_adc_d2[1])
    );

    hh_pad_in u_pad_adc_d2_2 (
        .pad(adc_d2[2]),
        .to_core(in_adc_d2[2])
    );

    hh_pad_in u_pad_adc_d2_3 (
        .pad(adc_d2[3]),
        .to_core(in_adc_d2[3])
    );

    hh_pad_in u_pad_adc_d2_4 (
        .pad(adc_d2[4]),
        .to_core(in_adc_d2[4])
    );

    hh_pad_in u_pad_adc_d2_5 (
        .pad(adc_d2[5]),
        .to_core(in_adc_d2[5])
    );

    hh_pad_in u_pad_adc_d2_6 (
        .pad(adc_d2[6]),
        .to_core(in_adc_d2[6])
    );

    hh_pad_in u_pad_adc_d3_0 (
        .pad(adc_d3[0]),
        .to_core(in_adc_d3[0])
    );

    hh_pad_in u_pad_adc_d3_1 (
        .pad(adc_d3[1]),
        .to_core(in_adc_d3[1])
    );

    hh_pad_in u_pad_adc_d3_2 (
        .pad(adc_d3[2]),
        .to_core(in_adc_d3[2])
    );

    hh_pad_in u_pad_adc_d3_3 (
        .pad(adc_d3[3]),
        .to_core(in_adc_d3[3])
    );

    hh_pad_in u_pad_adc_d3_4 (
        .pad(adc_d3[4]),
        .to_core(in_adc_d3[4])
    );

    hh_pad_in u_pad_adc_d3_5 (
        .pad(adc_d3[5]),
        .to_core(in_adc_d3[5])
    );

    hh_pad_in u_pad_adc_d3_6 (
        .pad(adc_d3[6]),
        .to_core(in_adc_d3[6])
    );

    (* keep *)
    hh_pad_vdd u_pad_vdd_s0 ();

    (* keep *)
    hh_pad_vss u_pad_vss_s0 ();

    (* keep *)
    hh_pad_vdd u_pad_vdd_s1 ();

    (* keep *)
    hh_pad_vss u_pad_vss_s1 ();

    (* keep *)
    hh_pad_iovdd u_pad_iovdd_s0 ();

    (* keep *)
    hh_pad_iovss u_pad_iovss_s0 ();

    // EAST PADS
    hh_pad_in u_pad_rst_n (
        .pad(rst_n),
        .to_core(in_rst_n)
    );

    hh_pad_in u_pad_spi_sclk (
        .pad(spi_sclk),
        .to_core(in_spi_sclk)
    );

    hh_pad_in u_pad_spi_cs_n (
        .pad(spi_cs_n),
        .to_core(in_spi_cs_n)
    );

    hh_pad_in u_pad_spi_mosi (
        .pad(spi_mosi),
        .to_core(in_spi_mosi)
    );

    hh_pad_out u_pad_spi_miso (
        .from_core(out_spi_miso),
        .pad(spi_miso)
    );

    hh_pad_out u_pad_sweep_step (
        .from_core(out_sweep_step),
        .pad(sweep_step)
    );

    hh_pad_out u_pad_sweep_dir (
        .from_core(out_sweep_dir),
        .pad(sweep_dir)
    );

    hh_pad_in u_pad_sweep_lock (
        .pad(sweep_lock),
        .to_core(in_sweep_lock)
    );

    hh_pad_out u_pad_irq (
        .from_core(out_irq),
        .pad(irq)
    );

    (* keep *)
    hh_pad_vdd u_pad_vdd_e0 ();

    (* keep *)
    hh_pad_vss u_pad_vss_e0 ();

    (* keep *)
    hh_pad_iovdd u_pad_iovdd_e0 ();

    (* keep *)
    hh_pad_iovss u_pad_iovss_e0 ();

    (* keep *)
    hh_pad_reserved u_pad_reserved_e0 ();

    (* keep *)
    hh_pad_reserved u_pad_reserved_e1 ();

    // NORTH PADS
    hh_pad_in u_pad_test_mode (
        .pad(test_mode),
        .to_core(in_test_mode)
    );

    hh_pad_in u_pad_scan_en (
        .pad(scan_en),
        .to_core(in_scan_en)
    );

    hh_pad_out u_pad_scan_out_0 (
        .from_core(chain_end[0]),
        .pad(scan_out[0])
    );

    hh_pad_out u_pad_scan_out_1 (
        .from_core(chain_end[1]),
        .pad(scan_out[1])
    );

    hh_pad_out u_pad_scan_out_2 (
        .from_core(chain_end[2]),
        .pad(scan_out[2])
    );

    hh_pad_out u_pad_scan_out_3 (
        .from_core(chain_end[3]),
        .pad(scan_out[3])
    );

    hh_pad_out u_pad_scan_out_4 (
        .from_core(chain_end[4]),
        .pad(scan_out[4])
    );

    hh_pad_out u_pad_scan_out_5 (
        .from_core(chain_end[5]),
        .pad(scan_out[5])
    );

    (* keep *)
    hh_pad_vdd u_pad_vdd_n0 ();

    (* keep *)
    hh_pad_vss u_pad_vss_n0 ();

    (* keep *)
    hh_pad_iovdd u_pad_iovdd_n0 ();

    (* keep *)
    hh_pad_iovss u_pad_iovss_n0 ();

    (* keep *)
    hh_pad_reserved u_pad_reserved_n0 ();

    (* keep *)
    hh_pad_reserved u_pad_reserved_n1 ();

    // CLOCKS AND RESETS
    wire clk_group0;
    wire clk_group1;
    wire clk_group2;
    wire adc_clock;
    wire spi_clock;
    wire core_rst_n;
    wire adc_rst_n;
    wire adc_soft_reset;

    hh_clock_reset u_clock_reset (
        .clk(in_clk),
        .adc_clk(in_adc_clk),
        .spi_sclk(in_spi_sclk),
        .rst_n(in_rst_n),
        .test_mode(in_test_mode),
        .scan_en(in_scan_en),
        .adc_soft_reset(adc_soft_reset),
        .clk_group0(clk_group0),
        .clk_group1(clk_group1),
        .clk_group2(clk_group2),
        .adc_clock(adc_clock),
        .spi_clock(spi_clock),
        .core_rst_n(core_rst_n),
        .adc_rst_n(adc_rst_n)
    );

    // CORE
    hh_core #(
        .LANES(LANES)
    ) u_core (
        .clk_group0(clk_group0),
        .clk_group1(clk_group1),
        .clk_group2(clk_group2),
        .adc_clock(adc_clock),
        .spi_clock(spi_clock),
        .rst_n(in_rst_n),
        .core_rst_n(core_rst_n),
        .adc_rst_n(adc_rst_n),
        .adc_soft_reset(adc_soft_reset),
        .test_mode(in_test_mode),
        .scan_en(in_scan_en),
        .adc_d0(in_adc_d0),
        .adc_d1(in_adc_d1),
        .adc_d2(in_adc_d2),
        .adc_d3(in_adc_d3),
        .spi_cs_n(in_spi_cs_n),
        .spi_mosi(in_spi_mosi),
        .spi_miso(out_spi_miso),
        .sweep_step(out_sweep_step),
        .sweep_dir(out_sweep_dir),
        .sweep_lock(in_sweep_lock),
        .irq(out_irq)
    );

    // SCAN OUTPUTS
    // Tied low until scan insertion joins the chain ends here. Chains 0 to 5 take their scan inputs from
    // adc_d0[0], adc_d1[0], adc_d2[0], adc_d3[0], adc_d0[1] and adc_d2[1].
    assign chain_end = 6'b000000;

endmodule
