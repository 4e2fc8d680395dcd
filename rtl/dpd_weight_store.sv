// Weight store and weight port

module dpd_weight_store (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // East weight port
  output logic               wgt_valid,
  input  logic               wgt_ready,
  output logic [63:0]        wgt_data,
  output logic [3:0]         wgt_chain,
  output logic               wgt_last,

  // Warm starts
  input  logic               clear_flags,
  output logic [15:0]        warm_valid,
  input  logic               prior_read,
  input  logic [3:0]         prior_chain,
  input  logic [3:0]         prior_word,
  output logic [63:0]        prior_data,

  // Output of a refit
  input  logic               collect,
  input  logic [3:0]         chain,
  input  logic signed [6:0]  out_shift,
  input  logic signed [47:0] tree_re,
  input  logic signed [47:0] tree_im,
  input  logic               tree_valid,
  output logic               done,
  output logic               stall_event
);

  // Unit reset
  logic rst_q;

  always_ff @(posedge clk)
    rst_q <= rst;

  // Output state
  logic       collecting;
  logic       sending;
  logic [4:0] column;
  logic [4:0] sent;
  logic       convert_valid1;
  logic       convert_valid2;
  logic       write_valid;
  logic       mem_ce;
  logic       mem_we;
  logic [7:0] mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] rdata;
  logic       read_pending;
  logic       prior_pending;
  logic [3:0] fetch_word;
  logic [3:0] pending_word;
  logic       skid_valid;
  logic [63:0] skid_data;
  logic       skid_last;
  logic [10:0] stall_count;
  logic       stall_reported;
  logic       stalled;
  logic       fetch;
  logic       fetch_issued_last;
  logic       prior_pending_issue;
  logic [63:0] pair_data;

  // Clock gate
  logic store_clk;

  dpd_clock_gate u_gate (
    .clk(clk),
    .enable(collect || collecting || convert_valid1 || convert_valid2 || write_valid || write_last || sending
            || prior_read || prior_pending_issue || prior_pending || mem_ce || read_pending || wgt_valid
            || stalled || stall_event || clear_flags || rst_q),
    .test_enable(scan_en), .gated_clk(store_clk)
  );

  // Convert a coefficient to Q3.13
  function automatic logic signed [48:0] align(input logic signed [47:0] x, input logic signed [6:0] s);
    logic [6:0] left;
    logic [6:0] right;
    left = (s < -7'sd20) ? 7'd21 : 7'(7'sd1 - s);
    right = 7'(s - 7'sd1);
    if (s <= 0)
      return $signed({x[47], x}) <<< left;
    return $signed({x[47], x}) >>> right;
  endfunction

  function automatic logic [15:0] sat16(input logic signed [48:0] x);
    if (x > 49'sd32767)
      return 16'h7fff;
    if (x < -49'sd32768)
      return 16'h8000;
    return x[15:0];
  endfunction

  logic signed [48:0] align_re1, align_im1;
  logic round1;
  logic signed [48:0] round_value;
  logic signed [48:0] rounded_re, rounded_im;
  logic [31:0] coefficient;
  logic [31:0] even_coefficient;

  assign round_value = {48'd0, round1};
  assign rounded_re = (align_re1 + round_value) >>> 1;
  assign rounded_im = (align_im1 + round_value) >>> 1;

  always_ff @(posedge store_clk) begin
    align_re1 <= align(tree_re, out_shift);
    align_im1 <= align(tree_im, out_shift);
    round1 <= out_shift > 0;
    coefficient <= {sat16(rounded_im), sat16(rounded_re)};
  end

  // Collect pairs and write them
  always_ff @(posedge store_clk) begin
    if (rst_q) begin
      collecting <= 1'b0;
      column <= '0;
      convert_valid1 <= 1'b0;
      convert_valid2 <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      convert_valid1 <= collecting && tree_valid;
      convert_valid2 <= convert_valid1;
      write_valid <= convert_valid2 && column[0];
      if (collect) begin
        collecting <= 1'b1;
        column <= '0;
      end else if (convert_valid2) begin
        column <= column + 1'b1;
        if (column == 5'd31)
          collecting <= 1'b0;
      end
    end
  end

  always_ff @(posedge store_clk) begin
    if (convert_valid2 && !column[0])
      even_coefficient <= coefficient;
    if (convert_valid2 && column[0])
      pair_data <= {coefficient, even_coefficient};
  end

  // Mark a chain warm once its sixteenth word is written
  logic write_last;

  always_ff @(posedge store_clk) begin
    if (rst_q)
      write_last <= 1'b0;
    else
      write_last <= convert_valid2 && (column == 5'd31);
  end

  always_ff @(posedge store_clk) begin
    if (rst_q || clear_flags)
      warm_valid <= '0;
    else if (write_last)
      warm_valid[chain] <= 1'b1;
  end

  // Fetch the words for the port
  // A word is fetched only while the port registers and the fetches in flight hold at most one word,
  // so that each fetched word finds a free register whatever wgt_ready does.
  logic [1:0] held;

  assign held = 2'(wgt_valid) + 2'(skid_valid) + 2'(mem_ce && !mem_we) + 2'(read_pending);
  assign fetch = sending && !fetch_issued_last && (held <= 2'd1);

  always_ff @(posedge store_clk) begin
    if (rst_q) begin
      sending <= 1'b0;
      fetch_word <= '0;
      fetch_issued_last <= 1'b0;
    end else begin
      if (write_last) begin
        sending <= 1'b1;
        fetch_word <= '0;
        fetch_issued_last <= 1'b0;
      end else if (done)
        sending <= 1'b0;
      else if (fetch) begin
        if (fetch_word == 4'd15)
          fetch_issued_last <= 1'b1;
        else
          fetch_word <= fetch_word + 1'b1;
      end
    end
  end

  // Drive the memory
  always_ff @(posedge store_clk) begin
    if (rst_q) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      read_pending <= 1'b0;
      prior_pending <= 1'b0;
      prior_pending_issue <= 1'b0;
    end else begin
      mem_ce <= write_valid || fetch || prior_read;
      mem_we <= write_valid;
      prior_pending_issue <= prior_read;
      read_pending <= mem_ce && !mem_we && !prior_pending_issue;
      prior_pending <= prior_pending_issue;
    end
  end


  always_ff @(posedge store_clk) begin
    if (write_valid) begin
      mem_addr <= {chain, column[4:1] - 4'd1};
      mem_wdata <= pair_data;
    end else if (prior_read)
      mem_addr <= {prior_chain, prior_word};
    else
      mem_addr <= {chain, fetch_word};
    pending_word <= mem_addr[3:0];
    if (prior_pending)
      prior_data <= rdata;
  end

  dpd_sram_256x64 u_store (.clk(clk), .scan_en(scan_en), .ce(mem_ce), .we(mem_we), .addr(mem_addr), .wdata(mem_wdata), .rdata(rdata));

  // Port registers and the skid register
  // wgt_ready comes straight from its pin into the load enable of the port registers.
  logic load_out;
  logic push;

  assign load_out = wgt_ready || !wgt_valid;
  assign push = read_pending;

  always_ff @(posedge clk) begin
    if (rst || rst_q) begin
      wgt_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (load_out) begin
      if (skid_valid) begin
        wgt_valid <= 1'b1;
        skid_valid <= push;
      end else
        wgt_valid <= push;
    end else if (push)
      skid_valid <= 1'b1;
  end

  // The skid register takes every fetched word, and holds it only when the port register is busy.
  always_ff @(posedge clk) begin
    if (load_out) begin
      wgt_data <= skid_valid ? skid_data : rdata;
      wgt_last <= skid_valid ? skid_last : (pending_word == 4'd15);
    end
    if (push) begin
      skid_data <= rdata;
      skid_last <= pending_word == 4'd15;
    end
    wgt_chain <= chain;
  end

  // Detect the end and a stall
  always_ff @(posedge clk) begin
    if (rst_q) begin
      done <= 1'b0;
      stalled <= 1'b0;
    end else begin
      done <= wgt_valid && wgt_ready && wgt_last;
      stalled <= wgt_valid && !wgt_ready;
    end
  end

  // Count the stalled cycles
  always_ff @(posedge store_clk) begin
    if (rst_q) begin
      stall_count <= '0;
      stall_reported <= 1'b0;
      stall_event <= 1'b0;
    end else begin
      stall_event <= 1'b0;
      if (collect)
        stall_reported <= 1'b0;
      if (!stalled)
        stall_count <= '0;
      else if (stall_count != 11'd1024)
        stall_count <= stall_count + 1'b1;
      if (stalled && stall_count == 11'd1023 && !stall_reported) begin
        stall_event <= 1'b1;
        stall_reported <= 1'b1;
      end
    end
  end

endmodule
