module dubhe_symbol_buffer #(
  parameter int KERNEL_TAPS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active,
  input  logic        active_next,
  input  logic        test_mode,

  input  logic        cl_valid,
  input  logic        cl_accept,
  input  logic        cl_last,
  input  logic [12:0] cl_index,
  input  logic [11:0] cl_xi,
  input  logic [11:0] cl_xq,
  input  logic [1:0]  cl_class,

  input  logic [5:0]  eos_timer,
  input  logic        sym_complete,
  input  logic        sym_admitted,
  input  logic [12:0] sym_len,

  output logic        sb_valid,
  output logic        sb_first,
  output logic [11:0] sb_xi,
  output logic [11:0] sb_xq
);

  localparam int NEGATIVE_TAPS = (KERNEL_TAPS == 5) ? 2 : 1;
  localparam int FIFO_DEPTH = 6;
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);
  localparam logic [POINTER_BITS-1:0] FIFO_LAST = POINTER_BITS'(FIFO_DEPTH - 1);
  localparam logic [5:0] JOB_TIME = 6'd5;
  localparam logic [5:0] STREAM_TIME = 6'(39 - NEGATIVE_TAPS);

  // port parity
  logic write_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
    end else begin
      write_slot <= ~write_slot;
    end
  end

  // even carrier holding
  logic        carrier_in;
  logic        even_load;
  logic        pair_load;
  logic        even_clk;
  logic [25:0] even_half;
  logic [11:0] even_pair;

  assign carrier_in = cl_valid & cl_accept;
  assign even_load = carrier_in & ~cl_index[0];
  assign pair_load = carrier_in & cl_index[0];

  dubhe_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (even_load),
    .test_enable (test_mode),
    .gclk        (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_half <= {cl_class, cl_xq, cl_xi};
    even_pair <= cl_index[12:1];
  end

  // write staging
  logic        flush_pending;
  logic        stage_pending;
  logic        write_issue;
  logic        stage_free;
  logic        flush_load;
  logic        stage_load;
  logic        stage_clk;
  logic        stage_pending_next;
  logic        stage_full;
  logic        stage_full_next;
  logic [11:0] stage_pair;
  logic [11:0] stage_pair_load;
  logic [11:0] stage_pair_next;
  logic [25:0] stage_low;
  logic [25:0] stage_low_next;
  logic [25:0] stage_high;
  logic [25:0] stage_high_next;

  assign write_issue = stage_pending & write_slot & active;
  assign stage_free = ~stage_pending | write_issue;
  assign flush_load = flush_pending & stage_free & ~pair_load;
  assign stage_load = pair_load | flush_load;
  assign stage_pending_next = stage_load | (stage_pending & ~write_issue);
  assign stage_pair_load = pair_load ? cl_index[12:1] : even_pair;

  // a symbol of odd length ends on an even carrier, which waits in even_half
  // until the stage is free and is then written alone under a half-word mask.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
    end else if (even_load) begin
      flush_pending <= cl_last;
    end else if (flush_load) begin
      flush_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_pending <= 1'b0;
    end else begin
      stage_pending <= stage_pending_next;
    end
  end

  dubhe_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (test_mode),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_full <= pair_load;
    stage_pair <= stage_pair_load;
    stage_low <= even_half;
    stage_high <= {cl_class, cl_xq, cl_xi};
  end

  assign stage_full_next = stage_load ? pair_load : stage_full;
  assign stage_pair_next = stage_load ? stage_pair_load : stage_pair;
  assign stage_low_next = stage_load ? even_half : stage_low;
  assign stage_high_next = stage_load ? {cl_class, cl_xq, cl_xi} : stage_high;

  // read jobs
  logic        job_request;
  logic        job_pending;
  logic [11:0] job_last;
  logic [12:0] last_carrier;
  logic        read_busy;
  logic        read_busy_next;
  logic [11:0] read_pair;
  logic [11:0] read_pair_next;
  logic [11:0] read_last;
  logic        read_issue;
  logic        read_done;
  logic        job_start;
  logic [POINTER_BITS:0] fifo_used;
  logic [POINTER_BITS:0] fifo_used_next;

  assign job_request = sym_complete & sym_admitted & (eos_timer == JOB_TIME);
  assign last_carrier = sym_len - 13'd1;
  assign read_issue = read_busy & ~write_slot & active & (fifo_used < (POINTER_BITS+1)'(FIFO_DEPTH));
  assign read_done = read_issue & (read_pair == read_last);
  assign job_start = job_pending & (~read_busy | read_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_pending <= 1'b0;
      job_last <= '0;
    end else if (job_request) begin
      job_pending <= 1'b1;
      job_last <= last_carrier[12:1];
    end else if (job_start) begin
      job_pending <= 1'b0;
    end
  end

  always_comb begin
    read_busy_next = read_busy;
    read_pair_next = read_pair;
    if (job_start) begin
      read_busy_next = 1'b1;
      read_pair_next = '0;
    end else if (read_done) begin
      read_busy_next = 1'b0;
    end else if (read_issue) begin
      read_pair_next = read_pair + 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_pair <= '0;
    end else begin
      read_busy <= read_busy_next;
      read_pair <= read_pair_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last <= '0;
    end else if (job_start) begin
      read_last <= job_last;
    end
  end

  // The macro pins come straight from registers, loaded one edge early from the next state of the stage
  // and the read job. Address, data and mask load only for an access, since the macro ignores them otherwise.
  logic        write_issue_next;
  logic        read_issue_next;
  logic [9:0]  address_next;
  logic [3:0]  bank_write_next;
  logic [3:0]  bank_read_next;
  logic [3:0]  bank_memory_enable;
  logic [3:0]  bank_write_enable;
  logic [3:0]  bank_read_enable;
  logic        bank_enable_clk;
  logic [63:0] bank_rdata [4];

  assign write_issue_next = stage_pending_next & ~write_slot & active_next;
  assign read_issue_next = read_busy_next & write_slot & active_next
                         & (fifo_used_next < (POINTER_BITS+1)'(FIFO_DEPTH));
  assign address_next = write_slot ? read_pair_next[9:0] : stage_pair_next[9:0];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write_next[bank] = write_issue_next & (stage_pair_next[11:10] == 2'(bank));
      bank_read_next[bank] = read_issue_next & (read_pair_next[11:10] == 2'(bank));
    end
  end

  // enables of all four banks
  dubhe_clock_gate u_bank_enable_gate (
    .clk         (clk),
    .enable      (write_issue_next | read_issue_next | (|bank_memory_enable)),
    .test_enable (test_mode),
    .gclk        (bank_enable_clk)
  );

  always_ff @(posedge bank_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_memory_enable <= '0;
      bank_write_enable <= '0;
      bank_read_enable <= '0;
    end else begin
      bank_memory_enable <= bank_write_next | bank_read_next;
      bank_write_enable <= bank_write_next;
      bank_read_enable <= bank_read_next;
    end
  end

  logic [3:0][9:0]  bank_address;
  logic [3:0][25:0] bank_data_high;
  logic [3:0][25:0] bank_data_low;
  logic [3:0]       bank_mask_high;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic address_clk;
    logic data_clk;

    dubhe_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (bank_write_next[bank] | bank_read_next[bank]),
      .test_enable (test_mode),
      .gclk        (address_clk)
    );

    always_ff @(posedge address_clk) begin
      bank_address[bank] <= address_next;
    end

    dubhe_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (bank_write_next[bank]),
      .test_enable (test_mode),
      .gclk        (data_clk)
    );

    always_ff @(posedge data_clk) begin
      bank_data_high[bank] <= stage_high_next;
      bank_data_low[bank] <= stage_low_next;
      bank_mask_high[bank] <= stage_full_next;
    end
  end

  dubhe_sram_1024x64 u_sb0 (
    .clk           (clk),
    .memory_enable (bank_memory_enable[0]),
    .write_enable  (bank_write_enable[0]),
    .read_enable   (bank_read_enable[0]),
    .addr          (bank_address[0]),
    .wdata         ({6'd0, bank_data_high[0], 6'd0, bank_data_low[0]}),
    .wmask         ({{32{bank_mask_high[0]}}, 32'hffff_ffff}),
    .rdata         (bank_rdata[0])
  );

  dubhe_sram_1024x64 u_sb1 (
    .clk           (clk),
    .memory_enable (bank_memory_enable[1]),
    .write_enable  (bank_write_enable[1]),
    .read_enable   (bank_read_enable[1]),
    .addr          (bank_address[1]),
    .wdata         ({6'd0, bank_data_high[1], 6'd0, bank_data_low[1]}),
    .wmask         ({{32{bank_mask_high[1]}}, 32'hffff_ffff}),
    .rdata         (bank_rdata[1])
  );

  dubhe_sram_1024x64 u_sb2 (
    .clk           (clk),
    .memory_enable (bank_memory_enable[2]),
    .write_enable  (bank_write_enable[2]),
    .read_enable   (bank_read_enable[2]),
    .addr          (bank_address[2]),
    .wdata         ({6'd0, bank_data_high[2], 6'd0, bank_data_low[2]}),
    .wmask         ({{32{bank_mask_high[2]}}, 32'hffff_ffff}),
    .rdata         (bank_rdata[2])
  );

  dubhe_sram_1024x64 u_sb3 (
    .clk           (clk),
    .memory_enable (bank_memory_enable[3]),
    .write_enable  (bank_write_enable[3]),
    .read_enable   (bank_read_enable[3]),
    .addr          (bank_address[3]),
    .wdata         ({6'd0, bank_data_high[3], 6'd0, bank_data_low[3]}),
    .wmask         ({{32{bank_mask_high[3]}}, 32'hffff_ffff}),
    .rdata         (bank_rdata[3])
  );

  // read return and bank select
  logic       return_valid_1;
  logic       return_valid_2;
  logic [1:0] return_bank_1;
  logic [1:0] return_bank_2;
  logic [63:0] return_word;
  logic [47:0] return_carriers;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid_1 <= 1'b0;
      return_valid_2 <= 1'b0;
      return_bank_1 <= '0;
      return_bank_2 <= '0;
    end else begin
      return_valid_1 <= read_issue;
      return_valid_2 <= return_valid_1;
      return_bank_1 <= read_pair[11:10];
      return_bank_2 <= return_bank_1;
    end
  end

  assign return_word = bank_rdata[return_bank_2];
  assign return_carriers = {return_word[55:32], return_word[23:0]};

  // six words of read-ahead leave two cycles of slack after four symbols of
  // odd length back to back. each ends on a half word, which brings the next
  // symbol's reads one cycle forward.
  logic [POINTER_BITS-1:0] fifo_write_ptr;
  logic [POINTER_BITS-1:0] fifo_read_ptr;
  logic [47:0] fifo_word [FIFO_DEPTH];
  logic        fifo_pop;

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    logic        entry_clk;
    logic [47:0] entry_word;

    dubhe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (return_valid_2 & (fifo_write_ptr == entry)),
      .test_enable (test_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= return_carriers;
    end

    assign fifo_word[entry] = entry_word;
  end

  assign fifo_used_next = fifo_used + (POINTER_BITS+1)'(read_issue) - (POINTER_BITS+1)'(fifo_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr <= '0;
      fifo_used <= '0;
    end else begin
      if (return_valid_2) begin
        fifo_write_ptr <= (fifo_write_ptr == FIFO_LAST) ? '0 : fifo_write_ptr + 1'b1;
      end
      if (fifo_pop) begin
        fifo_read_ptr <= (fifo_read_ptr == FIFO_LAST) ? '0 : fifo_read_ptr + 1'b1;
      end
      fifo_used <= fifo_used_next;
    end
  end

  // carrier stream to the filter
  logic        stream_start;
  logic        stream_busy;
  logic        stream_high;
  logic        stream_first;
  logic [12:0] stream_count;
  logic [47:0] head_word;
  logic [23:0] head_carrier;

  assign stream_start = sym_complete & sym_admitted & (eos_timer == STREAM_TIME);
  assign fifo_pop = stream_busy & (stream_high | (stream_count == 13'd0));
  assign head_word = fifo_word[fifo_read_ptr];
  assign head_carrier = stream_high ? head_word[47:24] : head_word[23:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_busy <= 1'b0;
      stream_high <= 1'b0;
      stream_first <= 1'b0;
      stream_count <= '0;
    end else if (stream_start) begin
      stream_busy <= 1'b1;
      stream_high <= 1'b0;
      stream_first <= 1'b1;
      stream_count <= last_carrier;
    end else if (stream_busy) begin
      stream_busy <= (stream_count != 13'd0);
      stream_high <= ~stream_high;
      stream_first <= 1'b0;
      stream_count <= stream_count - 13'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_valid <= 1'b0;
      sb_first <= 1'b0;
    end else begin
      sb_valid <= stream_busy;
      sb_first <= stream_busy & stream_first;
    end
  end

  // The carrier output loads its zero once after a symbol's last carrier and
  // then holds, because the filter pads that carrier's later side tap with it.
  logic output_clk;

  dubhe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stream_busy | sb_valid),
    .test_enable (test_mode),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_xi <= '0;
      sb_xq <= '0;
    end else begin
      sb_xi <= stream_busy ? head_carrier[11:0] : 12'd0;
      sb_xq <= stream_busy ? head_carrier[23:12] : 12'd0;
    end
  end

endmodule
