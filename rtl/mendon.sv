// Dual-beam handover combiner, top level.
module mendon #(parameter int LAGS = 72) (
  input  logic clk,
  input  logic rst_n,
  input  logic sample_en,
  input  logic [9:0] sub0_i,
  input  logic [9:0] sub0_q,
  input  logic [9:0] sub1_i,
  input  logic [9:0] sub1_q,
  input  logic [9:0] sub2_i,
  input  logic [9:0] sub2_q,
  input  logic [9:0] sub3_i,
  input  logic [9:0] sub3_q,
  output logic [9:0] out_i,
  output logic [9:0] out_q,
  output logic out_valid,
  input  logic [31:0] pkt_in_data,
  input  logic pkt_in_valid,
  input  logic pkt_in_last,
  output logic pkt_in_ready,
  output logic [31:0] pkt_out_data,
  output logic pkt_out_valid,
  output logic pkt_out_last,
  input  logic pkt_out_ready,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out);

  // ENABLE AND RESET CLONES
  localparam int EN_BEAM_A = 0;
  localparam int EN_BEAM_B = 1;
  localparam int EN_BUFFER_A = 2;
  localparam int EN_BUFFER_B = 3;
  localparam int EN_INTERPOLATOR = 4;
  localparam int EN_ROTATOR = 5;
  localparam int EN_COMBINER = 6;
  localparam int EN_ESTIMATOR = 7;
  localparam int EN_CORRELATOR = 8;
  localparam int EN_CONTROL = 11;

  logic [11:0] en;
  logic [11:0] rst;

  // SIGNALS
  logic [3:0][9:0] sub_i_in;
  logic [3:0][9:0] sub_q_in;
  logic [3:0][9:0] sub_i;
  logic [3:0][9:0] sub_q;

  logic [5:0] tag;
  logic [3:0][7:0] wa_i, wa_q, wb_i, wb_q;
  logic [3:0] sh_a, sh_b;
  logic [12:0] depth_a, depth_b;
  logic [3:0] interp_phase;
  logic [23:0] nco_freq, nco_phase;
  logic [2:0] comb_shift;
  logic ho_dir;
  logic [15:0] ho_period;

  logic [7:0] beam_a_i, beam_a_q, beam_b_i, beam_b_q;
  logic [5:0] beam_tag;

  logic [3:0][7:0] tap_a_i, tap_a_q;
  logic [5:0] buffer_a_tag;
  logic [3:0][7:0] tap_b_i, tap_b_q;
  logic [5:0] buffer_b_tag;

  logic [7:0] u_i, u_q;
  logic [5:0] interpolator_tag;
  logic [7:0] b_i, b_q;
  logic [5:0] rotator_tag;

  logic [7:0] corr_a_i, corr_a_q, corr_b_i, corr_b_q;
  logic [5:0] corr_tag;
  logic [7:0] wb;
  logic fading;
  logic apply_done;
  logic ho_done;

  logic dump_valid;
  logic dump_first;
  logic [20:0] dump_i, dump_q;
  logic [3:0] dump_win;

  logic rep_valid;
  logic [7:0] rep_lag;
  logic [3:0] rep_win;
  logic [21:0] rep_mag;
  logic [15:0] rep_phase, rep_dopp;
  logic rep_dvalid;

  // INGRESS
  assign sub_i_in = {sub3_i, sub2_i, sub1_i, sub0_i};
  assign sub_q_in = {sub3_q, sub2_q, sub1_q, sub0_q};

  ingress #(.NREG(12)) u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .sample_en(sample_en),
    .sub_i_in(sub_i_in),
    .sub_q_in(sub_q_in),
    .sub_i(sub_i),
    .sub_q(sub_q),
    .en(en),
    .rst(rst));

  // CONTROL
  control #(.LAGS(LAGS)) u_control (
    .clk(clk),
    .en(en[EN_CONTROL]),
    .rst(rst[EN_CONTROL]),
    .test_en(scan_en),
    .rst_n(rst_n),
    .pkt_in_data(pkt_in_data),
    .pkt_in_valid(pkt_in_valid),
    .pkt_in_last(pkt_in_last),
    .pkt_in_ready(pkt_in_ready),
    .pkt_out_data(pkt_out_data),
    .pkt_out_valid(pkt_out_valid),
    .pkt_out_last(pkt_out_last),
    .pkt_out_ready(pkt_out_ready),
    .tag(tag),
    .wa_i(wa_i),
    .wa_q(wa_q),
    .wb_i(wb_i),
    .wb_q(wb_q),
    .sh_a(sh_a),
    .sh_b(sh_b),
    .depth_a(depth_a),
    .depth_b(depth_b),
    .interp_phase(interp_phase),
    .nco_freq(nco_freq),
    .nco_phase(nco_phase),
    .comb_shift(comb_shift),
    .ho_dir(ho_dir),
    .ho_period(ho_period),
    .wb(wb),
    .fading(fading),
    .apply_done(apply_done),
    .ho_done(ho_done),
    .rep_valid(rep_valid),
    .rep_lag(rep_lag),
    .rep_win(rep_win),
    .rep_mag(rep_mag),
    .rep_phase(rep_phase),
    .rep_dopp(rep_dopp),
    .rep_dvalid(rep_dvalid));

  // BEAMFORMER
  beamformer u_beamformer (
    .clk(clk),
    .en(en[EN_BEAM_B:EN_BEAM_A]),
    .rst(rst[EN_BEAM_B:EN_BEAM_A]),
    .test_en(scan_en),
    .sub_i(sub_i),
    .sub_q(sub_q),
    .tag_in(tag),
    .wa_i(wa_i),
    .wa_q(wa_q),
    .wb_i(wb_i),
    .wb_q(wb_q),
    .sh_a(sh_a),
    .sh_b(sh_b),
    .a_i(beam_a_i),
    .a_q(beam_a_q),
    .b_i(beam_b_i),
    .b_q(beam_b_q),
    .tag_out(beam_tag));

  // ALIGNMENT BUFFERS
  align_buffer u_buffer_a (
    .clk(clk),
    .en(en[EN_BUFFER_A]),
    .rst(rst[EN_BUFFER_A]),
    .test_en(scan_en),
    .in_i(beam_a_i),
    .in_q(beam_a_q),
    .tag_in(beam_tag),
    .depth(depth_a),
    .tap_i(tap_a_i),
    .tap_q(tap_a_q),
    .tag_out(buffer_a_tag));

  align_buffer u_buffer_b (
    .clk(clk),
    .en(en[EN_BUFFER_B]),
    .rst(rst[EN_BUFFER_B]),
    .test_en(scan_en),
    .in_i(beam_b_i),
    .in_q(beam_b_q),
    .tag_in(beam_tag),
    .depth(depth_b),
    .tap_i(tap_b_i),
    .tap_q(tap_b_q),
    .tag_out(buffer_b_tag));

  // BEAM B CORRECTION
  interpolator u_interpolator (
    .clk(clk),
    .en(en[EN_INTERPOLATOR]),
    .rst(rst[EN_INTERPOLATOR]),
    .test_en(scan_en),
    .tap_i(tap_b_i),
    .tap_q(tap_b_q),
    .tag_in(buffer_b_tag),
    .phase(interp_phase),
    .u_i(u_i),
    .u_q(u_q),
    .tag_out(interpolator_tag));

  rotator u_rotator (
    .clk(clk),
    .en(en[EN_ROTATOR]),
    .rst(rst[EN_ROTATOR]),
    .test_en(scan_en),
    .u_i(u_i),
    .u_q(u_q),
    .tag_in(interpolator_tag),
    .nco_freq(nco_freq),
    .nco_phase(nco_phase),
    .b_i(b_i),
    .b_q(b_q),
    .tag_out(rotator_tag));

  // COMBINER
  combiner u_combiner (
    .clk(clk),
    .en(en[EN_COMBINER]),
    .rst(rst[EN_COMBINER]),
    .test_en(scan_en),
    .a_i(tap_a_i[1]),
    .a_q(tap_a_q[1]),
    .b_i(b_i),
    .b_q(b_q),
    .tag_in(rotator_tag),
    .rst_n(rst_n),
    .comb_shift(comb_shift),
    .ho_dir(ho_dir),
    .ho_period(ho_period),
    .out_i(out_i),
    .out_q(out_q),
    .out_valid(out_valid),
    .corr_a_i(corr_a_i),
    .corr_a_q(corr_a_q),
    .corr_b_i(corr_b_i),
    .corr_b_q(corr_b_q),
    .corr_tag(corr_tag),
    .wb(wb),
    .fading(fading),
    .apply_done(apply_done),
    .ho_done(ho_done));

  // CORRELATOR AND ESTIMATOR
  correlator #(.LAGS(LAGS)) u_correlator (
    .clk(clk),
    .en(en[EN_CORRELATOR+2:EN_CORRELATOR]),
    .rst(rst[EN_CORRELATOR+2:EN_CORRELATOR]),
    .test_en(scan_en),
    .a_i(corr_a_i),
    .a_q(corr_a_q),
    .b_i(corr_b_i),
    .b_q(corr_b_q),
    .tag_in(corr_tag),
    .dump_valid(dump_valid),
    .dump_first(dump_first),
    .dump_i(dump_i),
    .dump_q(dump_q),
    .dump_win(dump_win));

  estimator #(.LAGS(LAGS)) u_estimator (
    .clk(clk),
    .en(en[EN_ESTIMATOR]),
    .rst(rst[EN_ESTIMATOR]),
    .test_en(scan_en),
    .dump_valid(dump_valid),
    .dump_first(dump_first),
    .dump_i(dump_i),
    .dump_q(dump_q),
    .dump_win(dump_win),
    .rep_valid(rep_valid),
    .rep_lag(rep_lag),
    .rep_win(rep_win),
    .rep_mag(rep_mag),
    .rep_phase(rep_phase),
    .rep_dopp(rep_dopp),
    .rep_dvalid(rep_dvalid));

  // RESET AT THE PORTS
  // The units clear two cycles after the port register of rst_n. In the
  // meantime out_valid, pkt_in_ready and pkt_out_valid are held low by their own
  // registers, which take the rst_n pin itself (combiner and control).

  // SCAN
  // The chains are stitched in the layout.
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_top;
  assign unused_top = ^{scan_in, buffer_a_tag, tap_a_i[0], tap_a_q[0], tap_a_i[3:2], tap_a_q[3:2]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
