module cheonan_css #(
  parameter int RS_PAR = cheonan_pkg::RS_PAR
) (
  // lanes
  input  logic        clk_ln,
  input  logic        rst_n,
  input  logic [11:0] rx0_data,
  input  logic [11:0] rx1_data,
  input  logic [11:0] rx2_data,
  input  logic [11:0] rx3_data,

  // link A
  input  logic        clk_dsa,
  input  logic        dsa_rst_n,
  output logic [63:0] dsa_data,
  output logic [7:0]  dsa_keep,
  output logic        dsa_last,
  output logic        dsa_mark,
  output logic        dsa_valid,
  input  logic        dsa_ready,

  // link B
  input  logic        clk_dsb,
  input  logic        dsb_rst_n,
  output logic [63:0] dsb_data,
  output logic [7:0]  dsb_keep,
  output logic        dsb_last,
  output logic        dsb_mark,
  output logic        dsb_valid,
  input  logic        dsb_ready,

  // status
  output logic        st_clk,
  output logic        st_irq,
  output logic [3:0]  st_lock,
  output logic [15:0] st_corr_count,
  output logic [15:0] st_uncorr_count,
  output logic [7:0]  st_lost_a_count,
  output logic [7:0]  st_lost_b_count,
  output logic [7:0]  st_cfg_error_count,
  output logic [7:0]  st_resync_count,

  // test
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

endmodule
