// Context state memory with its forwarding window
//
// The 1024 context states sit two to a word in a two-port SRAM. Port B reads the word of each context bin
// three stages before the coder codes it, and port A writes back the byte that the coder changed, or an
// initialization word. An update lands in the SRAM one cycle after the coder makes it, so the window keeps
// the newest FWD_DEPTH updated words and overrides the SRAM data of a matching word address.

module cabac_ctx_mem #(
  parameter int FWD_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        clear,
  input  logic        init_valid,
  input  logic [8:0]  init_addr,
  input  logic [15:0] init_data,
  output logic        ctx_ready,

  input  logic        advance,
  input  logic        read_valid,
  input  logic [8:0]  read_word,
  input  logic        lookup_valid,
  input  logic [8:0]  lookup_word,
  output logic [15:0] lookup_data,

  input  logic        update_valid,
  input  logic [8:0]  update_word,
  input  logic        update_byte,
  input  logic [15:0] update_data
);

  // The SRAM data of a bin can miss the updates of the three bins coded just before it reaches stage C, and
  // the coder forwards the one it codes meanwhile. Three entries therefore cover every bin, and no bin
  // ever waits for a write to land.
  if (FWD_DEPTH < 3) begin : g_depth_check
    $error("the forwarding window needs at least three entries");
  end

  // Port A: initialization words or write-backs
  logic        write_en;
  logic [8:0]  write_addr;
  logic [15:0] write_data;
  logic [15:0] write_mask;
  logic        write_last_init;
  logic        write_load;
  logic        write_clk;

  assign write_load = init_valid || (advance && update_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en        <= 1'b0;
      write_last_init <= 1'b0;
    end else begin
      write_en        <= write_load;
      write_last_init <= init_valid && init_addr == 9'd511;
    end
  end

  cabac_clock_gate u_cg_write (
    .clk     (clk),
    .enable  (write_load),
    .test_en (test_mode),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (init_valid) begin
      write_addr <= init_addr;
      write_data <= init_data;
      write_mask <= 16'hFFFF;
    end else begin
      write_addr <= update_word;
      write_data <= update_data;
      write_mask <= update_byte ? 16'hFF00 : 16'h00FF;
    end
  end

  // The first read of a slice comes after the last initialization word has been written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_ready <= 1'b0;
    end else if (clear) begin
      ctx_ready <= 1'b0;
    end else if (write_last_init) begin
      ctx_ready <= 1'b1;
    end
  end

  // Port B
  // The read for stage A is made on the edge that moves A to B. While the pipeline waits, the word of the
  // bin in B is read again on every edge, so that its data is on the SRAM output when B moves on, whether
  // or not the macro holds its output. A read of the word that port A writes on the same edge would be
  // undefined on the macro. It is not made; that write is the newest update of the word, so the window
  // serves the bin.
  logic        read_en;
  logic [8:0]  read_addr;
  logic [15:0] ram_data;
  logic [15:0] read_data;
  logic        read_clk;

  assign read_addr = advance ? read_word : lookup_word;
  assign read_en   = (advance ? read_valid : lookup_valid) && !(write_en && write_addr == read_addr);

  cabac_sram_2p_512x16 u_ctx_ram (
    .clk     (clk),
    .wr_en   (write_en),
    .wr_addr (write_addr),
    .wr_data (write_data),
    .wr_mask (write_mask),
    .rd_en   (read_en),
    .rd_addr (read_addr),
    .rd_data (ram_data)
  );

  cabac_clock_gate u_cg_read (
    .clk     (clk),
    .enable  (advance),
    .test_en (test_mode),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= ram_data;
  end

  // Forwarding window, newest entry first
  // Packed arrays, so that every reader of the RTL names the window's
  // registers as synthesis does (one vector each, not a memory).
  logic [FWD_DEPTH-1:0]       window_valid;
  logic [FWD_DEPTH-1:0][8:0]  window_word;
  logic [FWD_DEPTH-1:0][15:0] window_data;
  logic                 window_shift;
  logic                 window_clk;

  assign window_shift = advance && update_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < FWD_DEPTH; i++) begin
        window_valid[i] <= 1'b0;
      end
    end else if (clear) begin
      for (int i = 0; i < FWD_DEPTH; i++) begin
        window_valid[i] <= 1'b0;
      end
    end else if (window_shift) begin
      window_valid[0] <= 1'b1;
      for (int i = 1; i < FWD_DEPTH; i++) begin
        window_valid[i] <= window_valid[i-1];
      end
    end
  end

  cabac_clock_gate u_cg_window (
    .clk     (clk),
    .enable  (window_shift),
    .test_en (test_mode),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_word[0] <= update_word;
    window_data[0] <= update_data;
    for (int i = 1; i < FWD_DEPTH; i++) begin
      window_word[i] <= window_word[i-1];
      window_data[i] <= window_data[i-1];
    end
  end

  // Lookup
  // The bin in stage B is matched against the window as it will stand when the bin reaches stage C, so
  // that stage C only selects the data.
  logic [FWD_DEPTH-1:0] hit_next;
  logic [FWD_DEPTH-1:0] newest_next;
  logic [FWD_DEPTH-1:0] newest;
  logic                 window_hit;

  // Entry 0 is matched on its own, so no index below 0 is ever formed.
  always_comb begin
    if (window_shift) begin
      hit_next[0] = update_word == lookup_word;
    end else begin
      hit_next[0] = window_valid[0] && window_word[0] == lookup_word;
    end
    for (int i = 1; i < FWD_DEPTH; i++) begin
      if (window_shift) begin
        hit_next[i] = window_valid[i-1] && window_word[i-1] == lookup_word;
      end else begin
        hit_next[i] = window_valid[i] && window_word[i] == lookup_word;
      end
    end
  end

  always_comb begin
    newest_next = '0;
    for (int i = FWD_DEPTH - 1; i >= 0; i--) begin
      if (hit_next[i]) begin
        newest_next    = '0;
        newest_next[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    newest     <= newest_next;
    window_hit <= hit_next != '0;
  end

  always_comb begin
    lookup_data = window_hit ? 16'h0000 : read_data;
    for (int i = 0; i < FWD_DEPTH; i++) begin
      lookup_data = lookup_data | ({16{newest[i]}} & window_data[i]);
    end
  end

endmodule
