// Sample capture and Hann window
module sma_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // samples from the ports
  input  logic         s_valid,
  output logic         s_ready,
  input  logic [79:0]  s_data,

  // from the sequencer
  input  logic         capture_open,

  // to the five sample memories
  output logic         wr_req,
  output logic [7:0]   wr_addr,
  output logic [159:0] wr_data,
  output logic         write_active,
  output logic         done
);

  logic               accept;
  logic               last_accept;
  logic [7:0]         count;
  logic               full;
  logic [15:0]        hann;
  logic [7:0]         count_reversed;
  logic               word_valid;
  logic               word_last;
  logic [79:0]        word;
  logic [15:0]        window;
  logic [7:0]         word_addr;
  logic               clk_word;
  logic               clk_product;
  logic               product_valid;
  logic               product_last;
  logic [7:0]         product_addr;
  logic signed [32:0] product_full [5];
  logic [16:0]        product [5];
  logic               clk_round;
  logic [15:0]        windowed [5];
  logic               write_last;

  // count accepted words
  assign accept      = s_valid && s_ready && capture_open;
  assign last_accept = accept && count == 8'd255;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_ready <= 1'b0;
      count   <= '0;
      full    <= 1'b0;
    end else begin
      s_ready <= capture_open && !full && !last_accept;
      if (!capture_open) begin
        count <= '0;
        full  <= 1'b0;
      end else if (accept) begin
        count <= count + 8'd1;
        if (last_accept) begin
          full <= 1'b1;
        end
      end
    end
  end

  // look up the next word's coefficient and address
  sma_hann_rom u_hann_rom (
    .index       (count),
    .coefficient (hann)
  );

  for (genvar i = 0; i < 8; i++) begin : g_reverse
    assign count_reversed[i] = count[7 - i];
  end

  // register the handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_last  <= 1'b0;
    end else begin
      word_valid <= accept;
      word_last  <= last_accept;
    end
  end

  // Clock the input word only on an accepted word, so that the block does
  // not clock 100 flops in every cycle while it awaits samples.
  sma_clock_gate u_gate_word (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (clk_word)
  );

  always_ff @(posedge clk_word or negedge rst_n) begin
    if (!rst_n) begin
      word      <= '0;
      window    <= '0;
      word_addr <= '0;
    end else begin
      word      <= s_data;
      window    <= hann;
      word_addr <= count_reversed;
    end
  end

  // multiply by the window on accepted words only
  sma_clock_gate u_gate_product (
    .clk       (clk),
    .enable    (word_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_product)
  );

  for (genvar k = 0; k < 5; k++) begin : g_product
    assign product_full[k] = $signed(word[16*k +: 16]) * $signed({1'b0, window});
  end

  always_ff @(posedge clk_product or negedge rst_n) begin
    if (!rst_n) begin
      product_addr <= '0;
      for (int k = 0; k < 5; k++) begin
        product[k] <= '0;
      end
    end else begin
      product_addr <= word_addr;
      for (int k = 0; k < 5; k++) begin
        product[k] <= product_full[k][31:15];
      end
    end
  end

  // round half up and drop 16 bits
  sma_clock_gate u_gate_round (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_round)
  );

  always_ff @(posedge clk_round or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr <= '0;
      for (int k = 0; k < 5; k++) begin
        windowed[k] <= '0;
      end
    end else begin
      wr_addr <= product_addr;
      for (int k = 0; k < 5; k++) begin
        windowed[k] <= product[k][16:1] + {15'h0000, product[k][0]};
      end
    end
  end

  // Open the sample memories' write clocks one cycle ahead of each request
  // and for the cycle in which the macro takes it.
  assign write_active = product_valid || wr_req;

  // write real parts with zero imaginary parts
  for (genvar k = 0; k < 5; k++) begin : g_data
    assign wr_data[32*k +: 32] = {windowed[k], 16'h0000};
  end

  // Drop words in flight when capture closes early, so that an aborted
  // snapshot neither writes outside the memory clock window nor reports done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_last  <= 1'b0;
      wr_req        <= 1'b0;
      write_last    <= 1'b0;
      done          <= 1'b0;
    end else begin
      product_valid <= word_valid && capture_open;
      product_last  <= word_last && capture_open;
      wr_req        <= product_valid && capture_open;
      write_last    <= product_last && capture_open;
      done          <= wr_req && write_last && capture_open;
    end
  end

endmodule
