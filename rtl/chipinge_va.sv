// Chipinge-VA top level
module chipinge_va
  import va_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [1:0]  s_axis_tuser,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tuser,

  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        scan_en,
  input  logic        scan_mode,

  input  logic        tck,
  input  logic        tap_trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo
);

  // core reset
  logic core_rst_n;

  va_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n)
  );

  // registered scan enable
  logic scan_enable;

  va_scan_enable u_scan_enable (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en_in(scan_en),
    .scan_en_out(scan_enable)
  );

  // Chains 4k to 4k+3 serve u_slice<k>. The top's head and tail segments
  // are stitched after placement, between these nets and scan_out.
  assign scan_out = 16'd0;

  // chains between the slices, index 0 enters u_slice0
  logic        fwd_valid [SLICES + 1];
  logic [63:0] fwd_data [SLICES + 1];
  logic        fwd_last [SLICES + 1];
  logic        fwd_frame [SLICES + 1];
  logic        fwd_first [SLICES + 1];
  logic        fwd_end [SLICES + 1];
  logic        cfg_valid [SLICES + 1];
  logic [7:0]  cfg_addr [SLICES + 1];
  logic [31:0] cfg_data [SLICES + 1];
  logic        ret_valid [SLICES + 1];
  logic [63:0] ret_data [SLICES + 1];
  logic        ret_last [SLICES + 1];
  logic        ret_first [SLICES + 1];
  logic        ret_bist [SLICES + 1];
  logic        ret_ready [SLICES + 1];
  logic [3:0]  scan_slice_out [SLICES];
  logic [3:0]  credit;
  logic [3:0]  correction_loaded;

  // u_slice3 returns nothing from the east
  assign ret_valid[SLICES] = 1'b0;
  assign ret_data[SLICES] = 64'd0;
  assign ret_last[SLICES] = 1'b0;
  assign ret_first[SLICES] = 1'b0;
  assign ret_bist[SLICES] = 1'b0;

  // Ends of the chains past u_slice3, and the slices' chain outputs, which
  // the top's tail segments take up once stitched
  logic        unused_fwd;
  logic        unused_cfg;
  logic        unused_ret_ready;
  logic        unused_scan_slice_out;

  assign unused_fwd = ^{fwd_valid[SLICES], fwd_data[SLICES], fwd_last[SLICES], fwd_frame[SLICES], fwd_first[SLICES], fwd_end[SLICES]};
  assign unused_cfg = ^{cfg_valid[SLICES], cfg_addr[SLICES], cfg_data[SLICES]};
  assign unused_ret_ready = ret_ready[SLICES];
  assign unused_scan_slice_out = ^{scan_slice_out[0], scan_slice_out[1], scan_slice_out[2], scan_slice_out[3]};

  va_slice u_slice0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_enable),
    .scan_mode(scan_mode),
    .slice_id(2'd0),
    .credit(credit[0]),
    .correction_loaded(correction_loaded[0]),
    .fwd_in_valid(fwd_valid[0]),
    .fwd_in_data(fwd_data[0]),
    .fwd_in_last(fwd_last[0]),
    .fwd_in_frame(fwd_frame[0]),
    .fwd_in_first(fwd_first[0]),
    .fwd_in_end(fwd_end[0]),
    .fwd_out_valid(fwd_valid[1]),
    .fwd_out_data(fwd_data[1]),
    .fwd_out_last(fwd_last[1]),
    .fwd_out_frame(fwd_frame[1]),
    .fwd_out_first(fwd_first[1]),
    .fwd_out_end(fwd_end[1]),
    .cfg_in_valid(cfg_valid[0]),
    .cfg_in_addr(cfg_addr[0]),
    .cfg_in_data(cfg_data[0]),
    .cfg_out_valid(cfg_valid[1]),
    .cfg_out_addr(cfg_addr[1]),
    .cfg_out_data(cfg_data[1]),
    .ret_in_valid(ret_valid[1]),
    .ret_in_data(ret_data[1]),
    .ret_in_last(ret_last[1]),
    .ret_in_first(ret_first[1]),
    .ret_in_bist(ret_bist[1]),
    .ret_in_ready(ret_ready[1]),
    .ret_out_valid(ret_valid[0]),
    .ret_out_data(ret_data[0]),
    .ret_out_last(ret_last[0]),
    .ret_out_first(ret_first[0]),
    .ret_out_bist(ret_bist[0]),
    .ret_out_ready(ret_ready[0]),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_slice_out[0])
  );

  va_slice u_slice1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_enable),
    .scan_mode(scan_mode),
    .slice_id(2'd1),
    .credit(credit[1]),
    .correction_loaded(correction_loaded[1]),
    .fwd_in_valid(fwd_valid[1]),
    .fwd_in_data(fwd_data[1]),
    .fwd_in_last(fwd_last[1]),
    .fwd_in_frame(fwd_frame[1]),
    .fwd_in_first(fwd_first[1]),
    .fwd_in_end(fwd_end[1]),
    .fwd_out_valid(fwd_valid[2]),
    .fwd_out_data(fwd_data[2]),
    .fwd_out_last(fwd_last[2]),
    .fwd_out_frame(fwd_frame[2]),
    .fwd_out_first(fwd_first[2]),
    .fwd_out_end(fwd_end[2]),
    .cfg_in_valid(cfg_valid[1]),
    .cfg_in_addr(cfg_addr[1]),
    .cfg_in_data(cfg_data[1]),
    .cfg_out_valid(cfg_valid[2]),
    .cfg_out_addr(cfg_addr[2]),
    .cfg_out_data(cfg_data[2]),
    .ret_in_valid(ret_valid[2]),
    .ret_in_data(ret_data[2]),
    .ret_in_last(ret_last[2]),
    .ret_in_first(ret_first[2]),
    .ret_in_bist(ret_bist[2]),
    .ret_in_ready(ret_ready[2]),
    .ret_out_valid(ret_valid[1]),
    .ret_out_data(ret_data[1]),
    .ret_out_last(ret_last[1]),
    .ret_out_first(ret_first[1]),
    .ret_out_bist(ret_bist[1]),
    .ret_out_ready(ret_ready[1]),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_slice_out[1])
  );

  va_slice u_slice2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_enable),
    .scan_mode(scan_mode),
    .slice_id(2'd2),
    .credit(credit[2]),
    .correction_loaded(correction_loaded[2]),
    .fwd_in_valid(fwd_valid[2]),
    .fwd_in_data(fwd_data[2]),
    .fwd_in_last(fwd_last[2]),
    .fwd_in_frame(fwd_frame[2]),
    .fwd_in_first(fwd_first[2]),
    .fwd_in_end(fwd_end[2]),
    .fwd_out_valid(fwd_valid[3]),
    .fwd_out_data(fwd_data[3]),
    .fwd_out_last(fwd_last[3]),
    .fwd_out_frame(fwd_frame[3]),
    .fwd_out_first(fwd_first[3]),
    .fwd_out_end(fwd_end[3]),
    .cfg_in_valid(cfg_valid[2]),
    .cfg_in_addr(cfg_addr[2]),
    .cfg_in_data(cfg_data[2]),
    .cfg_out_valid(cfg_valid[3]),
    .cfg_out_addr(cfg_addr[3]),
    .cfg_out_data(cfg_data[3]),
    .ret_in_valid(ret_valid[3]),
    .ret_in_data(ret_data[3]),
    .ret_in_last(ret_last[3]),
    .ret_in_first(ret_first[3]),
    .ret_in_bist(ret_bist[3]),
    .ret_in_ready(ret_ready[3]),
    .ret_out_valid(ret_valid[2]),
    .ret_out_data(ret_data[2]),
    .ret_out_last(ret_last[2]),
    .ret_out_first(ret_first[2]),
    .ret_out_bist(ret_bist[2]),
    .ret_out_ready(ret_ready[2]),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_slice_out[2])
  );

  va_slice u_slice3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_enable),
    .scan_mode(scan_mode),
    .slice_id(2'd3),
    .credit(credit[3]),
    .correction_loaded(correction_loaded[3]),
    .fwd_in_valid(fwd_valid[3]),
    .fwd_in_data(fwd_data[3]),
    .fwd_in_last(fwd_last[3]),
    .fwd_in_frame(fwd_frame[3]),
    .fwd_in_first(fwd_first[3]),
    .fwd_in_end(fwd_end[3]),
    .fwd_out_valid(fwd_valid[4]),
    .fwd_out_data(fwd_data[4]),
    .fwd_out_last(fwd_last[4]),
    .fwd_out_frame(fwd_frame[4]),
    .fwd_out_first(fwd_first[4]),
    .fwd_out_end(fwd_end[4]),
    .cfg_in_valid(cfg_valid[3]),
    .cfg_in_addr(cfg_addr[3]),
    .cfg_in_data(cfg_data[3]),
    .cfg_out_valid(cfg_valid[4]),
    .cfg_out_addr(cfg_addr[4]),
    .cfg_out_data(cfg_data[4]),
    .ret_in_valid(ret_valid[4]),
    .ret_in_data(ret_data[4]),
    .ret_in_last(ret_last[4]),
    .ret_in_first(ret_first[4]),
    .ret_in_bist(ret_bist[4]),
    .ret_in_ready(ret_ready[4]),
    .ret_out_valid(ret_valid[3]),
    .ret_out_data(ret_data[3]),
    .ret_out_last(ret_last[3]),
    .ret_out_first(ret_first[3]),
    .ret_out_bist(ret_bist[3]),
    .ret_out_ready(ret_ready[3]),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_slice_out[3])
  );

  // stream distributor
  logic        bist_mode;
  logic        command_valid;
  logic [63:0] command_data;
  logic        command_ready;
  logic [3:0]  window_lines;
  logic [6:0]  window_start;
  logic [1:0]  window_stride;
  logic [6:0]  pass_start_beat;
  logic [1:0]  pass_stride;
  logic        pass_start;
  logic        patch_write_valid;
  logic        patch_write_search;
  logic [7:0]  patch_write_addr;
  logic [31:0] patch_write_data;
  logic        patch_close;
  logic        patch_closed;
  logic [3:0]  patch_lines;
  logic        patch_release;
  logic        framing_error;

  va_distributor u_distributor (
    .clk(clk),
    .rst_n(core_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .bist_mode(bist_mode),
    .command_valid(command_valid),
    .command_data(command_data),
    .command_ready(command_ready),
    .window_lines(window_lines),
    .window_start(window_start),
    .window_stride(window_stride),
    .pass_start_beat(pass_start_beat),
    .pass_stride(pass_stride),
    .pass_start(pass_start),
    .fwd_valid(fwd_valid[0]),
    .fwd_data(fwd_data[0]),
    .fwd_last(fwd_last[0]),
    .fwd_frame(fwd_frame[0]),
    .fwd_first(fwd_first[0]),
    .fwd_end(fwd_end[0]),
    .credit(credit),
    .framing_error(framing_error),
    .patch_write_valid(patch_write_valid),
    .patch_write_search(patch_write_search),
    .patch_write_addr(patch_write_addr),
    .patch_write_data(patch_write_data),
    .patch_close(patch_close),
    .patch_closed(patch_closed),
    .patch_lines(patch_lines),
    .patch_release(patch_release)
  );

  // block matcher and line fit
  logic        correction_a_ready;
  logic        shift_clear;
  logic        shift_valid;
  logic        shift_final;
  logic [2:0]  shift_block;
  logic [6:0]  shift_value;
  logic [23:0] match_shifts;
  logic        patch_bist_en;
  logic        patch_bist_req;
  logic        patch_bist_write;
  logic [7:0]  patch_bist_addr;
  logic [31:0] patch_bist_wdata_reference;
  logic [31:0] patch_bist_wdata_search;
  logic [31:0] reference_rdata;
  logic [31:0] search_rdata;

  va_matcher u_matcher (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_enable),
    .patch_write_valid(patch_write_valid),
    .patch_write_search(patch_write_search),
    .patch_write_addr(patch_write_addr),
    .patch_write_data(patch_write_data),
    .patch_closed(patch_closed),
    .patch_lines(patch_lines),
    .correction_a_ready(correction_a_ready),
    .patch_release(patch_release),
    .shift_clear(shift_clear),
    .shift_valid(shift_valid),
    .shift_final(shift_final),
    .shift_block(shift_block),
    .shift_value(shift_value),
    .match_shifts(match_shifts),
    .bist_en(patch_bist_en),
    .bist_req(patch_bist_req),
    .bist_write(patch_bist_write),
    .bist_addr(patch_bist_addr),
    .bist_wdata_reference(patch_bist_wdata_reference),
    .bist_wdata_search(patch_bist_wdata_search),
    .reference_rdata(reference_rdata),
    .search_rdata(search_rdata)
  );

  logic        base_request;
  logic [31:0] fit_correction;
  logic        fit_valid;
  logic        fit_base;
  logic [31:0] fit_result;
  logic        fit_saturated;

  va_line_fit u_line_fit (
    .clk(clk),
    .rst_n(core_rst_n),
    .clear(shift_clear),
    .shift_valid(shift_valid),
    .shift_final(shift_final),
    .shift_block(shift_block),
    .shift_value(shift_value),
    .start_beat(pass_start_beat),
    .stride(pass_stride),
    .base_request(base_request),
    .correction_in(fit_correction),
    .result_valid(fit_valid),
    .result_base(fit_base),
    .result_correction(fit_result),
    .result_saturated(fit_saturated)
  );

  // configuration decoder
  logic        bist_chain_request;
  logic [20:0] bist_chain_data;
  logic        bist_chain_taken;
  logic        reply_valid;
  logic [63:0] reply_data;
  logic        reply_ready;

  va_config_decoder u_config_decoder (
    .clk(clk),
    .rst_n(core_rst_n),
    .command_valid(command_valid),
    .command_data(command_data),
    .command_ready(command_ready),
    .pass_start(pass_start),
    .window_lines(window_lines),
    .window_start(window_start),
    .window_stride(window_stride),
    .correction_a_ready(correction_a_ready),
    .base_request(base_request),
    .fit_correction(fit_correction),
    .fit_valid(fit_valid),
    .fit_base(fit_base),
    .fit_result(fit_result),
    .fit_saturated(fit_saturated),
    .match_shifts(match_shifts),
    .patch_close(patch_close),
    .framing_error(framing_error),
    .bist_mode(bist_mode),
    .bist_request(bist_chain_request),
    .bist_request_data(bist_chain_data),
    .bist_request_taken(bist_chain_taken),
    .cfg_valid(cfg_valid[0]),
    .cfg_addr(cfg_addr[0]),
    .cfg_data(cfg_data[0]),
    .reply_valid(reply_valid),
    .reply_data(reply_data),
    .reply_ready(reply_ready)
  );

  // output merger
  logic        result_valid;
  logic [63:0] result_data;
  logic        unused_result;

  assign unused_result = ^{result_data[63:48], result_data[31:18]};

  va_output_merger u_output_merger (
    .clk(clk),
    .rst_n(core_rst_n),
    .bist_mode(bist_mode),
    .ret_valid(ret_valid[0]),
    .ret_data(ret_data[0]),
    .ret_last(ret_last[0]),
    .ret_first(ret_first[0]),
    .ret_bist(ret_bist[0]),
    .ret_ready(ret_ready[0]),
    .reply_valid(reply_valid),
    .reply_data(reply_data),
    .reply_ready(reply_ready),
    .result_valid(result_valid),
    .result_data(result_data),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser)
  );

  // TAP, BIST sequencer and the patch memory engine
  logic        tap_bist_start;
  logic        tap_bist_inject;
  logic [4:0]  tap_bist_macro;
  logic [8:0]  tap_bist_address;
  logic [5:0]  tap_bist_bit;
  logic        bist_done;
  logic        bist_fail;
  logic [4:0]  bist_fail_macro;
  logic [8:0]  bist_fail_address;
  logic [5:0]  bist_fail_bit;

  va_tap u_tap (
    .tck(tck),
    .trst_n(tap_trst_n),
    .tms(tap_tms),
    .tdi(tap_tdi),
    .tdo(tap_tdo),
    .bist_start(tap_bist_start),
    .bist_inject(tap_bist_inject),
    .bist_macro(tap_bist_macro),
    .bist_address(tap_bist_address),
    .bist_bit(tap_bist_bit),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_macro(bist_fail_macro),
    .bist_fail_address(bist_fail_address),
    .bist_fail_bit(bist_fail_bit)
  );

  logic        patch_bist_start;
  logic        bist_inject;
  logic [4:0]  bist_inject_macro;
  logic [8:0]  bist_inject_address;
  logic [5:0]  bist_inject_bit;
  logic        patch_bist_done;
  logic        patch_bist_fail;
  logic        patch_bist_fail_macro;
  logic [7:0]  patch_bist_fail_address;
  logic [4:0]  patch_bist_fail_bit;
  logic [15:0] patch_bist_fail_count;

  va_bist_controller u_bist_controller (
    .clk(clk),
    .rst_n(core_rst_n),
    .tap_rst_n(tap_trst_n),
    .start_request(tap_bist_start),
    .inject_request(tap_bist_inject),
    .inject_macro_request(tap_bist_macro),
    .inject_address_request(tap_bist_address),
    .inject_bit_request(tap_bist_bit),
    .chain_request(bist_chain_request),
    .chain_data(bist_chain_data),
    .chain_taken(bist_chain_taken),
    .patch_start(patch_bist_start),
    .inject(bist_inject),
    .inject_macro(bist_inject_macro),
    .inject_address(bist_inject_address),
    .inject_bit(bist_inject_bit),
    .patch_done(patch_bist_done),
    .patch_fail(patch_bist_fail),
    .patch_fail_macro(patch_bist_fail_macro),
    .patch_fail_address(patch_bist_fail_address),
    .patch_fail_bit(patch_bist_fail_bit),
    .patch_fail_count(patch_bist_fail_count),
    .result_valid(result_valid),
    .result_fail(result_data[0]),
    .result_index(result_data[2:1]),
    .result_address(result_data[11:3]),
    .result_bit(result_data[17:12]),
    .result_count(result_data[47:32]),
    .bist_mode(bist_mode),
    .done(bist_done),
    .fail(bist_fail),
    .fail_macro(bist_fail_macro),
    .fail_address(bist_fail_address),
    .fail_bit(bist_fail_bit)
  );

  va_patch_bist u_patch_bist (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(patch_bist_start),
    .inject(bist_inject),
    .inject_macro(bist_inject_macro),
    .inject_address(bist_inject_address),
    .inject_bit(bist_inject_bit),
    .bist_en(patch_bist_en),
    .bist_req(patch_bist_req),
    .bist_write(patch_bist_write),
    .bist_addr(patch_bist_addr),
    .bist_wdata_reference(patch_bist_wdata_reference),
    .bist_wdata_search(patch_bist_wdata_search),
    .reference_rdata(reference_rdata),
    .search_rdata(search_rdata),
    .done(patch_bist_done),
    .fail(patch_bist_fail),
    .fail_macro(patch_bist_fail_macro),
    .fail_address(patch_bist_fail_address),
    .fail_bit(patch_bist_fail_bit),
    .fail_count(patch_bist_fail_count)
  );

  // Registration loop: the new frame B correction must be in use in every
  // slice within 12 cycles of the cycle that holds the last best shift. The
  // check lives in assertions alone, so synthesis keeps no logic for it.
  // It looks only at shifts made with the core out of reset for the whole
  // window, because registers that start at random hold stray values up to
  // the first clock edge of the reset.
  property loop_within_budget(logic loaded);
    @(posedge clk) disable iff (!core_rst_n)
      $past(core_rst_n && $past(core_rst_n, 1) && $past(core_rst_n, 2) && $past(core_rst_n, 3) && $past(core_rst_n, 4) &&
        $past(core_rst_n, 5), 7) &&
      $past(core_rst_n, 1) && $past(core_rst_n, 2) && $past(core_rst_n, 3) && $past(core_rst_n, 4) && $past(core_rst_n, 5) &&
      $past(core_rst_n, 6) &&
      $past($past(shift_valid && shift_final, 6), 6) |->
        loaded || $past(loaded, 1) || $past(loaded, 2) || $past(loaded, 3) || $past(loaded, 4) || $past(loaded, 5) ||
        $past(loaded || $past(loaded, 1) || $past(loaded, 2) || $past(loaded, 3) || $past(loaded, 4) || $past(loaded, 5), 6);
  endproperty

  registration_loop_slice0 : assert property (loop_within_budget(correction_loaded[0]));
  registration_loop_slice1 : assert property (loop_within_budget(correction_loaded[1]));
  registration_loop_slice2 : assert property (loop_within_budget(correction_loaded[2]));
  registration_loop_slice3 : assert property (loop_within_budget(correction_loaded[3]));

endmodule
