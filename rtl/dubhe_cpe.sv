module dubhe_cpe #(
  parameter int KERNEL_TAPS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_aclk,
  input  logic        axi_aresetn,

  input  logic        fft_valid,
  input  logic        fft_sym_start,
  input  logic [12:0] fft_index,
  input  logic [11:0] fft_i,
  input  logic [11:0] fft_q,

  output logic        ce_valid,
  output logic        ce_sym_start,
  output logic [12:0] ce_index,
  output logic [11:0] ce_i,
  output logic [11:0] ce_q,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int PAIRS = KERNEL_TAPS * (KERNEL_TAPS - 1) / 2;

  // resets
  logic core_rst_n;
  logic core_active;
  logic core_active_next;
  logic axi_rst_n;
  logic axi_active;

  // register interface to core
  logic        reg_enable;
  logic [2:0]  reg_carrier_mode;
  logic [2:0]  reg_pp;
  logic [8:0]  reg_cp_count;
  logic [7:0]  reg_gain;
  logic [31:0] reg_cpe_floor;
  logic [15:0] reg_j0_thresh;
  logic [15:0] reg_clip;
  logic [15:0] reg_pivot_floor;
  logic [11:0] reg_kernel_sig;
  logic [7:0]  reg_frame_len;
  logic [3:0]  reg_p2_count;
  logic        reg_closing;
  logic [7:0]  reg_frame_pos;
  logic        apply_pending;
  logic        pos_pending;
  logic        apply_fresh;
  logic        pos_fresh;
  logic [5:0]  status_clear;
  logic        cpt_req;
  logic        cpt_we;
  logic [7:0]  cpt_addr;
  logic [12:0] cpt_wdata;
  logic        apply_taken;
  logic        pos_taken;
  logic        cpt_ack;
  logic        cpt_error;
  logic [12:0] cpt_rdata;

  // core control
  logic        cfg_enable;
  logic [2:0]  cfg_carrier_mode;
  logic [2:0]  cfg_pp;
  logic [4:0]  cfg_dx;
  logic [4:0]  cfg_dy;
  logic [8:0]  cfg_cp_count;
  logic [7:0]  cfg_gain;
  logic [31:0] cfg_cpe_floor;
  logic [15:0] cfg_j0_thresh;
  logic [15:0] cfg_clip;
  logic [15:0] cfg_pivot_floor;
  logic [11:0] cfg_kernel_sig;
  logic [12:0] cfg_last_index;
  logic [3:0]  sym_phase;
  logic        sym_data;
  logic        cl_store;
  logic [5:0]  eos_timer;
  logic        sym_complete;
  logic        sym_admitted;
  logic [12:0] sym_len;
  logic        upd_phase;
  logic        upd_kernel_elig;
  logic        kern_reset;
  logic        kern_phase_valid;
  logic        kern_phase_valid_next;
  logic [5:0]  status_sticky;
  logic        cps_valid;
  logic        cs_any_valid;
  logic        pos_unknown;
  logic [7:0]  frame_pos;
  logic [31:0] symbol_count;

  // input stage
  logic signed [11:0] port_i;
  logic signed [11:0] port_q;
  logic        start_taken;
  logic        symbol_end;
  logic        end_admitted;
  logic        symbol_dropped;
  logic        input_error;
  logic        gap_error;
  logic        stage1_valid;
  logic        stage1_first;
  logic [12:0] stage1_index;
  logic signed [11:0] stage1_i;
  logic signed [11:0] stage1_q;
  logic        table_ready;

  // classified carrier bus
  logic        cl_valid;
  logic        cl_first;
  logic        cl_last;
  logic [12:0] cl_index;
  logic [11:0] cl_xi;
  logic [11:0] cl_xq;
  logic        cl_accept;
  logic [1:0]  cl_class;
  logic [1:0]  cl_class_next;
  logic        cl_neg;
  logic [7:0]  cl_cp_rank;
  logic signed [15:0] cl_yi;
  logic signed [15:0] cl_yq;
  logic        lat_mismatch;

  // phase path
  logic signed [32:0] cpe_ci;
  logic signed [32:0] cpe_cq;
  logic [9:0]         cpe_ci_sign;
  logic [4:0]         cpe_cq_sign;
  logic [15:0] ph_phase;
  logic [15:0] ph_delta;
  logic signed [15:0] ph_cos;
  logic signed [15:0] ph_sin;
  logic        kernel_in_use;
  logic        kern_held;
  logic        kern_dropped;
  logic        taps_dropped;
  logic [KERNEL_TAPS-1:0][15:0] cr_re;
  logic [KERNEL_TAPS-1:0][15:0] cr_im;

  // kernel path
  logic [KERNEL_TAPS-1:0][35:0] ke_a_diag;
  logic [KERNEL_TAPS-1:0][4:0]  ke_a_diag_sign;
  logic [PAIRS-1:0][35:0]       ke_a_re;
  logic [PAIRS-1:0][35:0]       ke_a_im;
  logic [KERNEL_TAPS-1:0][35:0] ke_b_re;
  logic [KERNEL_TAPS-1:0][35:0] ke_b_im;
  logic                         ks_ok;
  logic [KERNEL_TAPS-2:0][15:0] ks_c_re;
  logic [KERNEL_TAPS-2:0][15:0] ks_c_im;
  logic [15:0]                  ks_j0q;
  logic                         ks_pass;
  logic [31:0]                  ke_energy;
  logic [9:0]                   ke_pilots;

  // buffer to filter
  logic        sb_valid;
  logic        sb_first;
  logic [11:0] sb_xi;
  logic [11:0] sb_xq;

  // chains are stitched after placement
  assign scan_out = '0;

  dubhe_reset_sync u_core_reset (
    .clk         (clk),
    .test_mode   (scan_mode),
    .rst_n_in    (rst_n),
    .rst_n_out   (core_rst_n),
    .active      (core_active),
    .active_next (core_active_next)
  );

  dubhe_reset_sync u_axi_reset (
    .clk         (axi_aclk),
    .test_mode   (scan_mode),
    .rst_n_in    (axi_aresetn),
    .rst_n_out   (axi_rst_n),
    .active      (axi_active),
    .active_next ()
  );

  dubhe_regif u_regif (
    .axi_clk          (axi_aclk),
    .axi_rst_n        (axi_rst_n),
    .axi_active       (axi_active),
    .test_mode        (scan_mode),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .reg_enable       (reg_enable),
    .reg_carrier_mode (reg_carrier_mode),
    .reg_pp           (reg_pp),
    .reg_cp_count     (reg_cp_count),
    .reg_gain         (reg_gain),
    .reg_cpe_floor    (reg_cpe_floor),
    .reg_j0_thresh    (reg_j0_thresh),
    .reg_clip         (reg_clip),
    .reg_pivot_floor  (reg_pivot_floor),
    .reg_kernel_sig   (reg_kernel_sig),
    .reg_frame_len    (reg_frame_len),
    .reg_p2_count     (reg_p2_count),
    .reg_closing      (reg_closing),
    .reg_frame_pos    (reg_frame_pos),
    .apply_pending    (apply_pending),
    .pos_pending      (pos_pending),
    .apply_fresh      (apply_fresh),
    .pos_fresh        (pos_fresh),
    .status_clear     (status_clear),
    .cpt_req          (cpt_req),
    .cpt_we           (cpt_we),
    .cpt_addr         (cpt_addr),
    .cpt_wdata        (cpt_wdata),
    .core_active      (core_active),
    .apply_taken      (apply_taken),
    .pos_taken        (pos_taken),
    .cpt_ack          (cpt_ack),
    .cpt_error        (cpt_error),
    .cpt_rdata        (cpt_rdata),
    .status_sticky    (status_sticky),
    .cps_valid        (cps_valid),
    .cs_any_valid     (cs_any_valid),
    .pos_unknown      (pos_unknown),
    .ph_phase         (ph_phase),
    .ph_delta         (ph_delta),
    .ks_j0q           (ks_j0q),
    .kernel_in_use    (kernel_in_use),
    .taps_dropped     (taps_dropped),
    .cfg_enable       (cfg_enable),
    .cfg_carrier_mode (cfg_carrier_mode),
    .cfg_pp           (cfg_pp),
    .frame_pos        (frame_pos),
    .symbol_count     (symbol_count)
  );

  dubhe_core_ctrl u_core_ctrl (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .test_mode             (scan_mode),
    .reg_enable            (reg_enable),
    .reg_carrier_mode      (reg_carrier_mode),
    .reg_pp                (reg_pp),
    .reg_cp_count          (reg_cp_count),
    .reg_gain              (reg_gain),
    .reg_cpe_floor         (reg_cpe_floor),
    .reg_j0_thresh         (reg_j0_thresh),
    .reg_clip              (reg_clip),
    .reg_pivot_floor       (reg_pivot_floor),
    .reg_kernel_sig        (reg_kernel_sig),
    .reg_frame_len         (reg_frame_len),
    .reg_p2_count          (reg_p2_count),
    .reg_closing           (reg_closing),
    .reg_frame_pos         (reg_frame_pos),
    .apply_pending         (apply_pending),
    .pos_pending           (pos_pending),
    .apply_fresh           (apply_fresh),
    .pos_fresh             (pos_fresh),
    .status_clear          (status_clear),
    .apply_taken           (apply_taken),
    .pos_taken             (pos_taken),
    .start_taken           (start_taken),
    .symbol_end            (symbol_end),
    .end_admitted          (end_admitted),
    .symbol_dropped        (symbol_dropped),
    .input_error           (input_error),
    .gap_error             (gap_error),
    .lat_mismatch          (lat_mismatch),
    .kern_held             (kern_held),
    .kern_dropped          (kern_dropped),
    .cfg_enable            (cfg_enable),
    .cfg_carrier_mode      (cfg_carrier_mode),
    .cfg_pp                (cfg_pp),
    .cfg_dx                (cfg_dx),
    .cfg_dy                (cfg_dy),
    .cfg_cp_count          (cfg_cp_count),
    .cfg_gain              (cfg_gain),
    .cfg_cpe_floor         (cfg_cpe_floor),
    .cfg_j0_thresh         (cfg_j0_thresh),
    .cfg_clip              (cfg_clip),
    .cfg_pivot_floor       (cfg_pivot_floor),
    .cfg_kernel_sig        (cfg_kernel_sig),
    .cfg_last_index        (cfg_last_index),
    .sym_phase             (sym_phase),
    .sym_data              (sym_data),
    .cl_store              (cl_store),
    .eos_timer             (eos_timer),
    .sym_complete          (sym_complete),
    .sym_admitted          (sym_admitted),
    .sym_len               (sym_len),
    .upd_phase             (upd_phase),
    .upd_kernel_elig       (upd_kernel_elig),
    .kern_reset            (kern_reset),
    .kern_phase_valid      (kern_phase_valid),
    .kern_phase_valid_next (kern_phase_valid_next),
    .status_sticky         (status_sticky),
    .cps_valid             (cps_valid),
    .cs_any_valid          (cs_any_valid),
    .pos_unknown           (pos_unknown),
    .frame_pos             (frame_pos),
    .symbol_count          (symbol_count)
  );

  dubhe_input_stage u_input_stage (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .active         (core_active),
    .table_ready    (table_ready),
    .test_mode      (scan_mode),
    .fft_valid      (fft_valid),
    .fft_sym_start  (fft_sym_start),
    .fft_index      (fft_index),
    .fft_i          (fft_i),
    .fft_q          (fft_q),
    .cfg_last_index (cfg_last_index),
    .eos_timer      (eos_timer),
    .port_i         (port_i),
    .port_q         (port_q),
    .start_taken    (start_taken),
    .symbol_end     (symbol_end),
    .end_admitted   (end_admitted),
    .symbol_dropped (symbol_dropped),
    .input_error    (input_error),
    .gap_error      (gap_error),
    .stage1_valid   (stage1_valid),
    .stage1_first   (stage1_first),
    .stage1_index   (stage1_index),
    .stage1_i       (stage1_i),
    .stage1_q       (stage1_q),
    .cl_valid       (cl_valid),
    .cl_first       (cl_first),
    .cl_last        (cl_last),
    .cl_index       (cl_index),
    .cl_xi          (cl_xi),
    .cl_xq          (cl_xq),
    .cl_accept      (cl_accept),
    .sym_start      ()
  );

  dubhe_pilot_classifier u_classifier (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .active           (core_active),
    .test_mode        (scan_mode),
    .port_i           (port_i),
    .port_q           (port_q),
    .start_taken      (start_taken),
    .stage1_valid     (stage1_valid),
    .stage1_first     (stage1_first),
    .stage1_index     (stage1_index),
    .cl_valid         (cl_valid),
    .cl_first         (cl_first),
    .cfg_enable       (cfg_enable),
    .cfg_carrier_mode (cfg_carrier_mode),
    .cfg_pp           (cfg_pp),
    .cfg_cp_count     (cfg_cp_count),
    .sym_phase        (sym_phase),
    .sym_data         (sym_data),
    .eos_timer        (eos_timer),
    .sym_complete     (sym_complete),
    .reg_enable       (reg_enable),
    .cpt_req          (cpt_req),
    .cpt_we           (cpt_we),
    .cpt_addr         (cpt_addr),
    .cpt_wdata        (cpt_wdata),
    .cpt_ack          (cpt_ack),
    .cpt_rdata        (cpt_rdata),
    .cpt_error        (cpt_error),
    .table_ready      (table_ready),
    .cl_class         (cl_class),
    .cl_class_next    (cl_class_next),
    .cl_neg           (cl_neg),
    .cl_cp_rank       (cl_cp_rank),
    .lat_mismatch     (lat_mismatch)
  );

  dubhe_derotator u_derotator (
    .clk          (clk),
    .test_mode    (scan_mode),
    .stage1_valid (stage1_valid),
    .stage1_i     (stage1_i),
    .stage1_q     (stage1_q),
    .ph_cos       (ph_cos),
    .ph_sin       (ph_sin),
    .cfg_enable   (cfg_enable),
    .cl_yi        (cl_yi),
    .cl_yq        (cl_yq)
  );

  dubhe_cpe_estimator u_cpe_estimator (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .active       (core_active),
    .active_next  (core_active_next),
    .test_mode    (scan_mode),
    .cl_valid     (cl_valid),
    .cl_first     (cl_first),
    .cl_last      (cl_last),
    .cl_continual (cl_class[0]),
    .cl_cp_rank   (cl_cp_rank),
    .cl_xi        (cl_xi),
    .cl_xq        (cl_xq),
    .cl_store     (cl_store),
    .cpe_ci       (cpe_ci),
    .cpe_cq       (cpe_cq),
    .cpe_ci_sign  (cpe_ci_sign),
    .cpe_cq_sign  (cpe_cq_sign)
  );

  dubhe_phase_tracker u_phase_tracker (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .active        (core_active),
    .test_mode     (scan_mode),
    .eos_timer     (eos_timer),
    .sym_complete  (sym_complete),
    .upd_phase     (upd_phase),
    .cfg_enable    (cfg_enable),
    .cfg_gain      (cfg_gain),
    .cfg_cpe_floor (cfg_cpe_floor),
    .cpe_ci        (cpe_ci),
    .cpe_cq        (cpe_cq),
    .cpe_ci_sign   (cpe_ci_sign),
    .cpe_cq_sign   (cpe_cq_sign),
    .ph_phase      (ph_phase),
    .ph_delta      (ph_delta),
    .ph_cos        (ph_cos),
    .ph_sin        (ph_sin)
  );

  dubhe_kernel_estimator #(
    .KERNEL_TAPS (KERNEL_TAPS)
  ) u_kernel_estimator (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .active                (core_active),
    .active_next           (core_active_next),
    .test_mode             (scan_mode),
    .cl_valid              (cl_valid),
    .cl_first              (cl_first),
    .cl_last               (cl_last),
    .cl_class              (cl_class),
    .cl_neg                (cl_neg),
    .cl_yi                 (cl_yi),
    .cl_yq                 (cl_yq),
    .cl_store              (cl_store),
    .kern_phase_valid      (kern_phase_valid),
    .kern_phase_valid_next (kern_phase_valid_next),
    .stage1_valid          (stage1_valid),
    .stage1_first          (stage1_first),
    .cl_scattered_next     (cl_class_next[1]),
    .cfg_dx                (cfg_dx),
    .cfg_dy                (cfg_dy),
    .ke_a_diag             (ke_a_diag),
    .ke_a_diag_sign        (ke_a_diag_sign),
    .ke_a_re               (ke_a_re),
    .ke_a_im               (ke_a_im),
    .ke_b_re               (ke_b_re),
    .ke_b_im               (ke_b_im),
    .ke_energy             (ke_energy),
    .ke_pilots             (ke_pilots)
  );

  dubhe_kernel_solver #(
    .KERNEL_TAPS (KERNEL_TAPS)
  ) u_kernel_solver (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .active          (core_active),
    .test_mode       (scan_mode),
    .eos_timer       (eos_timer),
    .sym_complete    (sym_complete),
    .cfg_pivot_floor (cfg_pivot_floor),
    .cfg_j0_thresh   (cfg_j0_thresh),
    .cfg_clip        (cfg_clip),
    .cfg_kernel_sig  (cfg_kernel_sig),
    .ke_a_diag       (ke_a_diag),
    .ke_a_diag_sign  (ke_a_diag_sign),
    .ke_a_re         (ke_a_re),
    .ke_a_im         (ke_a_im),
    .ke_b_re         (ke_b_re),
    .ke_b_im         (ke_b_im),
    .ke_energy       (ke_energy),
    .ke_pilots       (ke_pilots),
    .ks_ok           (ks_ok),
    .ks_c_re         (ks_c_re),
    .ks_c_im         (ks_c_im),
    .ks_j0q          (ks_j0q),
    .ks_pass         (ks_pass)
  );

  dubhe_coef_rotator #(
    .KERNEL_TAPS (KERNEL_TAPS)
  ) u_coef_rotator (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .active          (core_active),
    .test_mode       (scan_mode),
    .eos_timer       (eos_timer),
    .sym_complete    (sym_complete),
    .upd_kernel_elig (upd_kernel_elig),
    .kern_reset      (kern_reset),
    .ks_ok           (ks_ok),
    .ks_pass         (ks_pass),
    .ks_c_re         (ks_c_re),
    .ks_c_im         (ks_c_im),
    .ph_cos          (ph_cos),
    .ph_sin          (ph_sin),
    .cr_re           (cr_re),
    .cr_im           (cr_im),
    .kernel_in_use   (kernel_in_use),
    .kern_held       (kern_held),
    .kern_dropped    (kern_dropped),
    .taps_dropped    (taps_dropped)
  );

  dubhe_symbol_buffer #(
    .KERNEL_TAPS (KERNEL_TAPS)
  ) u_symbol_buffer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .active       (core_active),
    .active_next  (core_active_next),
    .test_mode    (scan_mode),
    .cl_valid     (cl_valid),
    .cl_accept    (cl_accept),
    .cl_last      (cl_last),
    .cl_index     (cl_index),
    .cl_xi        (cl_xi),
    .cl_xq        (cl_xq),
    .cl_class     (cl_class),
    .eos_timer    (eos_timer),
    .sym_complete (sym_complete),
    .sym_admitted (sym_admitted),
    .sym_len      (sym_len),
    .sb_valid     (sb_valid),
    .sb_first     (sb_first),
    .sb_xi        (sb_xi),
    .sb_xq        (sb_xq)
  );

  dubhe_deconv_filter #(
    .KERNEL_TAPS (KERNEL_TAPS)
  ) u_deconv_filter (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .active       (core_active),
    .test_mode    (scan_mode),
    .eos_timer    (eos_timer),
    .sym_complete (sym_complete),
    .sym_admitted (sym_admitted),
    .cr_re        (cr_re),
    .cr_im        (cr_im),
    .sb_valid     (sb_valid),
    .sb_first     (sb_first),
    .sb_xi        (sb_xi),
    .sb_xq        (sb_xq),
    .ce_valid     (ce_valid),
    .ce_sym_start (ce_sym_start),
    .ce_index     (ce_index),
    .ce_i         (ce_i),
    .ce_q         (ce_q)
  );

endmodule
