module dubhe_kernel_estimator #(
  parameter int KERNEL_TAPS = 3
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  active,
  input  logic                                  active_next,
  input  logic                                  test_mode,
  input  logic                                  cl_valid,
  input  logic                                  cl_first,
  input  logic                                  cl_last,
  input  logic [1:0]                            cl_class,
  input  logic                                  cl_neg,
  input  logic signed [15:0]                    cl_yi,
  input  logic signed [15:0]                    cl_yq,
  input  logic                                  cl_store,
  input  logic                                  kern_phase_valid,
  input  logic                                  kern_phase_valid_next,
  input  logic                                  stage1_valid,
  input  logic                                  stage1_first,
  input  logic                                  cl_scattered_next,
  input  logic [4:0]                            cfg_dx,
  input  logic [4:0]                            cfg_dy,
  output logic [KERNEL_TAPS-1:0][35:0]          ke_a_diag,
  output logic [KERNEL_TAPS-1:0][4:0]           ke_a_diag_sign,
  output logic [KERNEL_TAPS*(KERNEL_TAPS-1)/2-1:0][35:0] ke_a_re,
  output logic [KERNEL_TAPS*(KERNEL_TAPS-1)/2-1:0][35:0] ke_a_im,
  output logic [KERNEL_TAPS-1:0][35:0]          ke_b_re,
  output logic [KERNEL_TAPS-1:0][35:0]          ke_b_im,
  output logic [31:0]                           ke_energy,
  output logic [9:0]                            ke_pilots
);

  localparam int T = KERNEL_TAPS;
  localparam int HL = (T == 5) ? 2 : 1;
  localparam int JOBS = T * (T + 3) / 2;
  localparam int LANES = (JOBS > 10) ? 2 : 1;
  localparam int SLOTS = (JOBS + LANES - 1) / LANES;

  // job k multiplies conj(x[job_i(k)]) by x[job_j(k)], x = {a, t}
  function automatic int job_i(input int job);
    int count;
    count = 0;
    for (int i = 0; i < T; i++) begin
      for (int j = i; j <= T; j++) begin
        if (count == job) begin
          return i;
        end
        count++;
      end
    end
    return 0;
  endfunction

  function automatic int job_j(input int job);
    int count;
    count = 0;
    for (int i = 0; i < T; i++) begin
      for (int j = i; j <= T; j++) begin
        if (count == job) begin
          return j;
        end
        count++;
      end
    end
    return 0;
  endfunction

  function automatic int job_of(input int lane, input int slot);
    return lane + slot * LANES;
  endfunction

  function automatic int lane_jobs(input int lane);
    int count;
    count = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (job_of(lane, slot) < JOBS) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int lane_complex_jobs(input int lane);
    int count;
    count = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (job_of(lane, slot) < JOBS && job_i(job_of(lane, slot)) != job_j(job_of(lane, slot))) begin
        count++;
      end
    end
    return count;
  endfunction

  // ring position of a job among its lane's complex jobs
  function automatic int complex_position(input int job);
    int count;
    count = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (job_of(job % LANES, slot) == job) begin
        return count;
      end
      if (job_i(job_of(job % LANES, slot)) != job_j(job_of(job % LANES, slot))) begin
        count++;
      end
    end
    return 0;
  endfunction

  function automatic logic signed [11:0] quantize(input logic signed [16:0] value);
    logic signed [16:0] rounded;
    rounded = value + 17'sd8;
    return rounded[15:4];
  endfunction

  logic start;
  logic pilot_now;
  logic control_busy;

  assign start = cl_valid & cl_first;
  assign pilot_now = cl_valid & cl_class[1];

  logic carrier_clock;
  logic pilot_clock;
  logic control_clock;

  dubhe_clock_gate u_carrier_gate (
    .clk         (clk),
    .enable      (cl_valid),
    .test_enable (test_mode),
    .gclk        (carrier_clock)
  );

  dubhe_clock_gate u_pilot_gate (
    .clk         (clk),
    .enable      (pilot_now),
    .test_enable (test_mode),
    .gclk        (pilot_clock)
  );

  // lattice index of the carrier on the bus
  logic [11:0] next_quotient;
  logic [4:0]  next_remainder;
  logic [11:0] lattice;
  logic [4:0]  remainder;
  logic        lattice_step;
  logic        quotient_load;
  logic [11:0] quotient_step;
  logic [11:0] lattice_next;
  logic        quotient_clock;

  assign lattice = cl_first ? 12'd0 : next_quotient;
  assign remainder = cl_first ? 5'd0 : next_remainder;
  assign lattice_step = remainder + 5'd1 == cfg_dx;
  assign quotient_load = cl_valid & (cl_first | lattice_step);
  assign quotient_step = lattice_step ? lattice + 12'd1 : lattice;
  assign lattice_next = stage1_first ? 12'd0 : (quotient_load ? quotient_step : next_quotient);

  always_ff @(posedge carrier_clock or negedge rst_n) begin
    if (!rst_n) begin
      next_remainder <= '0;
    end else begin
      next_remainder <= lattice_step ? 5'd0 : remainder + 5'd1;
    end
  end

  // the quotient moves only at the end of a lattice step or on a first carrier
  dubhe_clock_gate u_quotient_gate (
    .clk         (clk),
    .enable      (quotient_load),
    .test_enable (test_mode),
    .gclk        (quotient_clock)
  );

  always_ff @(posedge quotient_clock or negedge rst_n) begin
    if (!rst_n) begin
      next_quotient <= '0;
    end else begin
      next_quotient <= quotient_step;
    end
  end

  // window of quantized values, newest first
  logic signed [11:0] window_re [T];
  logic signed [11:0] window_im [T];

  always_ff @(posedge carrier_clock) begin
    window_re[0] <= quantize(17'(cl_yi));
    window_im[0] <= quantize(17'(cl_yq));
    for (int s = 1; s < T; s++) begin
      window_re[s] <= cl_first ? 12'sd0 : window_re[s - 1];
      window_im[s] <= cl_first ? 12'sd0 : window_im[s - 1];
    end
  end

  // pilot tracking
  logic        pending;
  logic [1:0]  distance;
  logic        ended;
  logic        read_wait;
  logic        pilot_neg;
  logic [11:0] pilot_lattice;
  logic        trigger;
  logic        slow_read;
  logic        prefetch_valid;
  logic [11:0] prefetch_lattice;
  logic        prefetch_issue;

  assign slow_read = pilot_now & kern_phase_valid & !(prefetch_valid & (prefetch_lattice == lattice));
  assign trigger = pending & ((distance == 2'(HL)) | ended) & !read_wait;

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      distance <= '0;
      ended <= 1'b0;
      read_wait <= 1'b0;
      prefetch_valid <= 1'b0;
      prefetch_issue <= 1'b0;
    end else begin
      read_wait <= slow_read;
      prefetch_issue <= trigger & !ended;
      if (start) begin
        ended <= cl_last;
      end else if (cl_valid & cl_last) begin
        ended <= 1'b1;
      end
      if (pilot_now & kern_phase_valid) begin
        pending <= 1'b1;
        distance <= '0;
      end else if (trigger | start) begin
        pending <= 1'b0;
      end else if (cl_valid & pending) begin
        distance <= distance + 2'd1;
      end
      if (start) begin
        prefetch_valid <= 1'b0;
      end else if (trigger & !ended) begin
        prefetch_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge pilot_clock) begin
    pilot_neg <= cl_neg;
    pilot_lattice <= lattice;
  end

  // stored channel banks
  logic [1:0][63:0]  bank_rdata;
  logic              write_pending;
  logic [11:0]       write_lattice;
  logic [31:0]       write_value;
  logic [31:0]       pilot_value;
  logic signed [15:0] pilot_yi;
  logic signed [15:0] pilot_yq;

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= pilot_now & cl_store;
    end
  end

  // carriers between scattered pilots are zeroed ahead of the negation, which only a pilot's value needs
  assign pilot_yi = cl_yi & {16{pilot_now}};
  assign pilot_yq = cl_yq & {16{pilot_now}};
  assign pilot_value = cl_neg ? {-pilot_yq, -pilot_yi} : {pilot_yq, pilot_yi};

  always_ff @(posedge pilot_clock) begin
    write_lattice <= lattice;
    write_value <= pilot_value;
  end

  // The macro pins come straight from registers, loaded one edge early from the next state of the pilot
  // tracking and of the carrier bus. Address, data and mask load only for an access, since the macro
  // ignores them otherwise.
  logic              pilot_next;
  logic              slow_read_next;
  logic              write_pending_next;
  logic [11:0]       write_lattice_next;
  logic [31:0]       write_value_next;
  logic              prefetch_issue_next;
  logic              prefetch_valid_next;
  logic [11:0]       prefetch_lattice_next;
  logic [1:0]        bank_memory_next;
  logic [1:0]        bank_write_next;
  logic [1:0]        bank_read_next;
  logic [1:0][9:0]   bank_address_next;
  logic [1:0]        bank_memory_enable;
  logic [1:0]        bank_write_enable;
  logic [1:0]        bank_read_enable;
  logic [1:0][9:0]   bank_address;
  logic [1:0][31:0]  bank_data;
  logic [1:0]        bank_mask_high;
  logic [1:0]        bank_mask_low;
  logic              bank_enable_clock;

  assign pilot_next = stage1_valid & cl_scattered_next;
  assign write_pending_next = control_busy ? pilot_now & cl_store : write_pending;
  assign write_lattice_next = pilot_now ? lattice : write_lattice;
  assign write_value_next = pilot_now ? pilot_value : write_value;
  assign prefetch_issue_next = control_busy ? trigger & !ended : prefetch_issue;
  assign prefetch_lattice_next = trigger ? pilot_lattice + 12'(cfg_dy) : prefetch_lattice;
  assign slow_read_next = pilot_next & kern_phase_valid_next
                        & !(prefetch_valid_next & (prefetch_lattice_next == lattice_next));

  always_comb begin
    prefetch_valid_next = prefetch_valid;
    if (control_busy & start) begin
      prefetch_valid_next = 1'b0;
    end else if (control_busy & trigger & !ended) begin
      prefetch_valid_next = 1'b1;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic write_here;
      logic slow_here;
      logic prefetch_here;
      write_here = write_pending_next & (write_lattice_next[1] == 1'(bank));
      slow_here = slow_read_next & (lattice_next[1] == 1'(bank));
      prefetch_here = prefetch_issue_next & (prefetch_lattice_next[1] == 1'(bank));
      bank_memory_next[bank] = active_next & (write_here | slow_here | prefetch_here);
      bank_write_next[bank] = active_next & write_here;
      bank_read_next[bank] = active_next & !write_here & (slow_here | prefetch_here);
      if (write_here) begin
        bank_address_next[bank] = write_lattice_next[11:2];
      end else if (slow_here) begin
        bank_address_next[bank] = lattice_next[11:2];
      end else begin
        bank_address_next[bank] = prefetch_lattice_next[11:2];
      end
    end
  end

  // enables of both banks
  dubhe_clock_gate u_bank_enable_gate (
    .clk         (clk),
    .enable      ((|bank_memory_next) | (|bank_memory_enable)),
    .test_enable (test_mode),
    .gclk        (bank_enable_clock)
  );

  always_ff @(posedge bank_enable_clock or negedge rst_n) begin
    if (!rst_n) begin
      bank_memory_enable <= '0;
      bank_write_enable <= '0;
      bank_read_enable <= '0;
    end else begin
      bank_memory_enable <= bank_memory_next;
      bank_write_enable <= bank_write_next;
      bank_read_enable <= bank_read_next;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic address_clock;
    logic data_clock;

    dubhe_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (bank_memory_next[bank]),
      .test_enable (test_mode),
      .gclk        (address_clock)
    );

    always_ff @(posedge address_clock) begin
      bank_address[bank] <= bank_address_next[bank];
    end

    dubhe_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (bank_write_next[bank]),
      .test_enable (test_mode),
      .gclk        (data_clock)
    );

    always_ff @(posedge data_clock) begin
      bank_data[bank] <= write_value_next;
      bank_mask_high[bank] <= write_lattice_next[0];
      bank_mask_low[bank] <= !write_lattice_next[0];
    end
  end

  dubhe_sram_1024x64 u_cs0 (
    .clk           (clk),
    .memory_enable (bank_memory_enable[0]),
    .write_enable  (bank_write_enable[0]),
    .read_enable   (bank_read_enable[0]),
    .addr          (bank_address[0]),
    .wdata         ({bank_data[0], bank_data[0]}),
    .wmask         ({{32{bank_mask_high[0]}}, {32{bank_mask_low[0]}}}),
    .rdata         (bank_rdata[0])
  );

  dubhe_sram_1024x64 u_cs1 (
    .clk           (clk),
    .memory_enable (bank_memory_enable[1]),
    .write_enable  (bank_write_enable[1]),
    .read_enable   (bank_read_enable[1]),
    .addr          (bank_address[1]),
    .wdata         ({bank_data[1], bank_data[1]}),
    .wmask         ({{32{bank_mask_high[1]}}, {32{bank_mask_low[1]}}}),
    .rdata         (bank_rdata[1])
  );

  // regressors at the trigger. The window's taps pass only while a pilot is pending, so that the selects
  // stay still on the carriers in between.
  logic signed [11:0] vector_re [T + 1];
  logic signed [11:0] vector_im [T + 1];
  logic signed [11:0] held_re [T + 1];
  logic signed [11:0] held_im [T + 1];

  always_comb begin
    logic [63:0] word;
    logic [31:0] stored;
    logic signed [16:0] z_re;
    logic signed [16:0] z_im;
    int tap;
    word = bank_rdata[pilot_lattice[1]];
    stored = pilot_lattice[0] ? word[63:32] : word[31:0];
    z_re = pilot_neg ? -17'($signed(stored[15:0])) : 17'($signed(stored[15:0]));
    z_im = pilot_neg ? -17'($signed(stored[31:16])) : 17'($signed(stored[31:16]));
    vector_re[0] = quantize(z_re);
    vector_im[0] = quantize(z_im);
    tap = 1;
    for (int m = -HL; m <= T - 1 - HL; m++) begin
      if (m != 0) begin
        vector_re[tap] = 12'sd0;
        vector_im[tap] = 12'sd0;
        for (int d = 0; d <= HL; d++) begin
          if (pending && int'(distance) == d && d + m >= 0) begin
            vector_re[tap] = window_re[d + m];
            vector_im[tap] = window_im[d + m];
          end
        end
        tap++;
      end
    end
    vector_re[T] = pending ? window_re[0] : 12'sd0;
    vector_im[T] = pending ? window_im[0] : 12'sd0;
    for (int d = 1; d <= HL; d++) begin
      if (pending && int'(distance) == d) begin
        vector_re[T] = window_re[d];
        vector_im[T] = window_im[d];
      end
    end
  end

  logic trigger_clock;

  dubhe_clock_gate u_trigger_gate (
    .clk         (clk),
    .enable      (trigger),
    .test_enable (test_mode),
    .gclk        (trigger_clock)
  );

  always_ff @(posedge trigger_clock) begin
    held_re <= vector_re;
    held_im <= vector_im;
    prefetch_lattice <= pilot_lattice + 12'(cfg_dy);
  end

  // target energy and pilot count, outside the rings
  // tr^2 is added in the cycle after the capture and ti^2 in the next, and a start drops squares in flight
  logic               square_first;
  logic               square_second;
  logic signed [11:0] square_operand;
  logic [20:0]        square;
  logic [31:0]        energy;
  logic [9:0]         pilots;
  logic               energy_clock;
  logic               count_clock;

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      square_first <= 1'b0;
      square_second <= 1'b0;
    end else begin
      square_first <= trigger & !start;
      square_second <= square_first & !start;
    end
  end

  assign square_operand = (held_re[T] & {12{square_first}}) | (held_im[T] & {12{square_second}});

  // abs(t) components stay within 1,448, so a square fits 21 bits
  assign square = 21'(square_operand * square_operand);

  dubhe_clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (start | square_first | square_second),
    .test_enable (test_mode),
    .gclk        (energy_clock)
  );

  always_ff @(posedge energy_clock) begin
    if (start) begin
      energy <= '0;
    end else begin
      energy <= energy + 32'(square);
    end
  end

  dubhe_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (start | trigger),
    .test_enable (test_mode),
    .gclk        (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (start) begin
      pilots <= '0;
    end else begin
      pilots <= pilots + 10'd1;
    end
  end

  assign ke_energy = energy;
  assign ke_pilots = pilots;

  // job sequencing
  logic       running;
  logic [3:0] slot;
  logic [3:0] slot_now;

  assign slot_now = trigger ? 4'd0 : slot;

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      slot <= '0;
    end else if (start) begin
      running <= 1'b0;
    end else if (trigger) begin
      running <= (SLOTS > 1);
      slot <= 4'd1;
    end else if (running) begin
      running <= (slot != 4'(SLOTS - 1));
      slot <= slot + 4'd1;
    end
  end

  logic [LANES-1:0] lane_busy;
  logic [35:0] diag_sum [T];
  logic [4:0]  diag_sign [T];
  logic [35:0] offdiag_re [T * (T - 1) / 2];
  logic [35:0] offdiag_im [T * (T - 1) / 2];
  logic [35:0] rhs_re [T];
  logic [35:0] rhs_im [T];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int RE_LENGTH = lane_jobs(lane);
    localparam int IM_LENGTH = lane_complex_jobs(lane);

    logic               operand_clock;
    logic               product_clock;
    logic [T-1:0]       select_i;
    logic [T:0]         select_j;
    logic signed [11:0] held_a;
    logic signed [11:0] held_b;
    logic signed [11:0] held_c;
    logic signed [11:0] held_d;
    logic signed [11:0] chosen_a;
    logic signed [11:0] chosen_b;
    logic signed [11:0] chosen_c;
    logic signed [11:0] chosen_d;
    logic signed [11:0] operand_a;
    logic signed [11:0] operand_b;
    logic signed [11:0] operand_c;
    logic signed [12:0] difference_ab;
    logic signed [12:0] sum_cd;
    logic signed [12:0] difference_dc;
    logic               op_valid;
    logic               op_diag;
    logic signed [24:0] product_re;
    logic signed [24:0] product_im;
    logic               product_valid;
    logic               product_diag;
    logic signed [35:0] re_ring [RE_LENGTH];
    logic signed [35:0] re_tail;
    logic signed [35:0] im_ring [IM_LENGTH];
    logic               re_enable;
    logic               im_enable;
    logic               re_clock;
    logic               im_clock;

    // operands of conj(x_i) x_j, with x_i = a + jb and x_j = c + jd
    always_ff @(posedge control_clock or negedge rst_n) begin
      if (!rst_n) begin
        op_valid <= 1'b0;
        op_diag <= 1'b0;
      end else begin
        op_valid <= 1'b0;
        op_diag <= 1'b0;
        if (!start && (trigger || running)) begin
          for (int s = 0; s < SLOTS; s++) begin
            if (slot_now == 4'(s) && job_of(lane, s) < JOBS) begin
              op_valid <= 1'b1;
              op_diag <= job_i(job_of(lane, s)) == job_j(job_of(lane, s));
            end
          end
        end
      end
    end

    always_comb begin
      held_a = '0;
      held_b = '0;
      held_c = '0;
      held_d = '0;
      for (int k = 0; k < T; k++) begin
        held_a = held_a | (held_re[k] & {12{select_i[k]}});
        held_b = held_b | (held_im[k] & {12{select_i[k]}});
      end
      for (int k = 0; k <= T; k++) begin
        held_c = held_c | (held_re[k] & {12{select_j[k]}});
        held_d = held_d | (held_im[k] & {12{select_j[k]}});
      end
    end

    dubhe_clock_gate u_operand_gate (
      .clk         (clk),
      .enable      (trigger | running),
      .test_enable (test_mode),
      .gclk        (operand_clock)
    );

    // the first job takes the regressors as they are captured, later ones
    // the captured copy through selects decoded one job ahead
    assign chosen_a = trigger ? vector_re[job_i(lane)] : held_a;
    assign chosen_b = trigger ? vector_im[job_i(lane)] : held_b;
    assign chosen_c = trigger ? vector_re[job_j(lane)] : held_c;
    assign chosen_d = trigger ? vector_im[job_j(lane)] : held_d;

    // operands and pre-sums of re = c (a - b) + b (c + d), im = c (a - b) + a (d - c)
    always_ff @(posedge operand_clock) begin
      operand_a <= chosen_a;
      operand_b <= chosen_b;
      operand_c <= chosen_c;
      difference_ab <= chosen_a - chosen_b;
      sum_cd <= chosen_c + chosen_d;
      difference_dc <= chosen_d - chosen_c;
      select_i <= '0;
      select_j <= '0;
      for (int s = 0; s < SLOTS - 1; s++) begin
        if (slot_now == 4'(s) && job_of(lane, s + 1) < JOBS) begin
          select_i <= T'(1) << job_i(job_of(lane, s + 1));
          select_j <= (T + 1)'(1) << job_j(job_of(lane, s + 1));
        end
      end
    end

    assign lane_busy[lane] = op_valid | op_diag | product_valid | product_diag;

    // three products
    always_ff @(posedge control_clock or negedge rst_n) begin
      if (!rst_n) begin
        product_valid <= 1'b0;
        product_diag <= 1'b0;
      end else begin
        product_valid <= op_valid & !start;
        product_diag <= op_diag;
      end
    end

    // the rings read a product only with product_valid, so it loads only after a job's operands
    dubhe_clock_gate u_product_gate (
      .clk         (clk),
      .enable      (op_valid),
      .test_enable (test_mode),
      .gclk        (product_clock)
    );

    always_ff @(posedge product_clock) begin
      product_re <= operand_c * difference_ab + operand_b * sum_cd;
      product_im <= operand_c * difference_ab + operand_a * difference_dc;
    end

    // rotating accumulators, clocked on product cycles. Their gated clocks
    // tick only on a start or a product, so the rings need no hold branch.
    assign re_enable = start | product_valid;
    assign im_enable = start | (product_valid & !product_diag);

    dubhe_clock_gate u_re_gate (
      .clk         (clk),
      .enable      (re_enable),
      .test_enable (test_mode),
      .gclk        (re_clock)
    );

    dubhe_clock_gate u_im_gate (
      .clk         (clk),
      .enable      (im_enable),
      .test_enable (test_mode),
      .gclk        (im_clock)
    );

    assign re_tail = re_ring[0] + 36'(product_re);

    always_ff @(posedge re_clock) begin
      if (start) begin
        for (int k = 0; k < RE_LENGTH; k++) begin
          re_ring[k] <= '0;
        end
      end else begin
        for (int k = 0; k < RE_LENGTH - 1; k++) begin
          re_ring[k] <= re_ring[k + 1];
        end
        re_ring[RE_LENGTH - 1] <= re_tail;
      end
    end

    always_ff @(posedge im_clock) begin
      if (start) begin
        for (int k = 0; k < IM_LENGTH; k++) begin
          im_ring[k] <= '0;
        end
      end else begin
        for (int k = 0; k < IM_LENGTH - 1; k++) begin
          im_ring[k] <= im_ring[k + 1];
        end
        im_ring[IM_LENGTH - 1] <= im_ring[0] + 36'(product_im);
      end
    end

    // ring positions to sums
    for (genvar s = 0; s < SLOTS; s++) begin : g_map
      localparam int JOB = lane + s * LANES;
      if (JOB < JOBS) begin : g_job
        localparam int I = job_i(JOB);
        localparam int J = job_j(JOB);
        if (I == J) begin : g_diag
          logic [4:0] sign_copy;

          // five copies of this position's sign take its next value and each mask 7 of the
          // solver's 35 diagonal bits, to keep every register within 16 loads
          always_ff @(posedge re_clock) begin
            if (start) begin
              sign_copy <= '0;
            end else begin
              sign_copy <= {5{(s == RE_LENGTH - 1) ? re_tail[35] : re_ring[(s + 1) % RE_LENGTH][35]}};
            end
          end

          assign diag_sum[I] = re_ring[s];
          assign diag_sign[I] = sign_copy;
        end else if (J == T) begin : g_rhs
          assign rhs_re[I] = re_ring[s];
          assign rhs_im[I] = im_ring[complex_position(JOB)];
        end else begin : g_offdiag
          localparam int K = I * T - I * (I + 1) / 2 + (J - I - 1);
          assign offdiag_re[K] = re_ring[s];
          assign offdiag_im[K] = im_ring[complex_position(JOB)];
        end
      end
    end
  end

  // The flags of pilot tracking, the squares and the job sequence change only on a pilot, a symbol's
  // first or last carrier, or while one of them is set, so one gate holds them all in between.
  assign control_busy = pilot_now | start | (cl_valid & cl_last) | pending | read_wait | prefetch_issue |
                        write_pending | square_first | square_second | running | (|lane_busy);

  dubhe_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_busy),
    .test_enable (test_mode),
    .gclk        (control_clock)
  );

  for (genvar i = 0; i < T; i++) begin : g_out
    assign ke_a_diag[i] = diag_sum[i];
    assign ke_a_diag_sign[i] = diag_sign[i];
    assign ke_b_re[i] = rhs_re[i];
    assign ke_b_im[i] = rhs_im[i];
  end

  for (genvar k = 0; k < T * (T - 1) / 2; k++) begin : g_out_offdiag
    assign ke_a_re[k] = offdiag_re[k];
    assign ke_a_im[k] = offdiag_im[k];
  end

endmodule
