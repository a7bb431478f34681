// Radix-2 butterfly engine
module sma_fft (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // from the sequencer
  input  logic         gate_en,
  input  logic         start,
  input  logic [2:0]   component,
  output logic         done,

  // sample memory port A
  output logic [4:0]   rd_req,
  output logic [7:0]   rd_addr,
  input  logic [159:0] rd_data,

  // sample memory port B
  output logic [4:0]   wr_req,
  output logic [7:0]   wr_addr,
  output logic [31:0]  wr_data
);

  logic               gate;
  logic               clk_control;
  logic [4:0]         target;
  logic               reading;
  logic [2:0]         stage;
  logic [7:0]         read_index;
  logic [7:0]         write_index;
  logic               read_a;
  logic               read_b;
  logic [6:0]         twiddle_index;
  logic [3:0]         a_delay;
  logic [3:0]         b_delay;
  logic               write_next;
  logic               stage_end;
  logic               write_last;
  logic [15:0]        rom_re;
  logic [15:0]        rom_im;
  logic [31:0]        picked;
  logic               clk_operand;
  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;
  logic               clk_twiddle;
  logic               clk_twiddle_hold;
  logic signed [15:0] w_early_re;
  logic signed [15:0] w_early_im;
  logic signed [15:0] w_re;
  logic signed [15:0] w_im;
  logic               clk_product;
  logic signed [31:0] p_rr;
  logic signed [31:0] p_ii;
  logic signed [31:0] p_ri;
  logic signed [31:0] p_ir;
  logic signed [32:0] a_re_term;
  logic signed [32:0] a_im_term;
  logic signed [32:0] t_re;
  logic signed [32:0] t_im;
  logic [31:0]        top;
  logic [31:0]        bottom;
  logic               clk_hold;
  logic [31:0]        bottom_hold;
  logic               clk_out;

  // insert the a or b bit at the stage's position of the butterfly number
  function automatic logic [7:0] element_address(input logic [2:0] level, input logic [7:0] index);
    logic [7:0] pair;
    logic [7:0] low_mask;
    pair     = {1'b0, index[7:1]};
    low_mask = (8'd1 << level) - 8'd1;
    return ((pair << 1) & ~((low_mask << 1) | 8'd1)) | ({7'd0, index[0]} << level) | (pair & low_mask);
  endfunction

  // saturate the sum shifted right by 16
  function automatic logic [15:0] halve(input logic signed [32:0] sum);
    if (sum[32:31] == 2'b01) begin
      return 16'h7FFF;
    end else if (sum[32:31] == 2'b10) begin
      return 16'h8000;
    end else begin
      return sum[31:16];
    end
  endfunction

  // run the control while the sequencer opens it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate <= 1'b0;
    end else begin
      gate <= gate_en;
    end
  end

  sma_clock_gate u_gate_control (
    .clk       (clk),
    .enable    (gate),
    .scan_en   (scan_en),
    .gated_clk (clk_control)
  );

  // Read b before a, so that the products are ready when a arrives.
  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      target        <= '0;
      reading       <= 1'b0;
      stage         <= '0;
      read_index    <= '0;
      rd_req        <= '0;
      rd_addr       <= '0;
      read_a        <= 1'b0;
      read_b        <= 1'b0;
      twiddle_index <= '0;
    end else begin
      rd_req <= reading ? target : 5'b00000;
      read_b <= reading && !read_index[0];
      read_a <= reading && read_index[0];
      if (reading) begin
        rd_addr    <= element_address(stage, {read_index[7:1], !read_index[0]});
        read_index <= read_index + 8'd1;
        if (read_index == 8'd255) begin
          reading <= 1'b0;
        end
      end
      if (reading && !read_index[0]) begin
        twiddle_index <= 7'(read_index[7:1] << (3'd7 - stage));
      end
      if (start) begin
        target     <= 5'b00001 << component;
        reading    <= 1'b1;
        stage      <= '0;
        read_index <= '0;
      end else if (stage_end && stage != 3'd7) begin
        reading    <= 1'b1;
        stage      <= stage + 3'd1;
      end
    end
  end

  // Read the next stage from the cycle after this stage's last write request,
  // which the macro then takes one edge before the first read.
  assign stage_end = write_next && write_index == 8'd255;

  // follow each read to its data and its writes
  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      a_delay     <= '0;
      b_delay     <= '0;
      write_next  <= 1'b0;
      write_index <= '0;
      wr_req      <= '0;
      wr_addr     <= '0;
      write_last  <= 1'b0;
      done        <= 1'b0;
    end else begin
      a_delay    <= {a_delay[2:0], read_a};
      b_delay    <= {b_delay[2:0], read_b};
      write_next <= a_delay[2] || a_delay[3];
      wr_req     <= write_next ? target : 5'b00000;
      write_last <= stage_end && stage == 3'd7;
      done       <= write_last;
      if (start) begin
        write_index <= '0;
      end else if (write_next) begin
        wr_addr     <= element_address(stage, write_index);
        write_index <= write_index + 8'd1;
      end
    end
  end

  // pick the transformed memory out of port A data
  always_comb begin
    picked = '0;
    for (int k = 0; k < 5; k++) begin
      picked = picked | (rd_data[32*k +: 32] & {32{target[k]}});
    end
  end

  // Register the operand in the centre, since the data come over the long
  // wire from the sample column and the adder or multiplier follows.
  sma_clock_gate u_gate_operand (
    .clk       (clk),
    .enable    (a_delay[2] || b_delay[2]),
    .scan_en   (scan_en),
    .gated_clk (clk_operand)
  );

  always_ff @(posedge clk_operand or negedge rst_n) begin
    if (!rst_n) begin
      operand_re <= '0;
      operand_im <= '0;
    end else begin
      operand_re <= picked[31:16];
      operand_im <= picked[15:0];
    end
  end

  // Butterflies enter every second cycle, so the twiddle and the products
  // still belong to the current butterfly at the edges that use them, while
  // they take the next butterfly's values.

  // load the twiddle of the butterfly
  sma_twiddle_rom u_twiddle_rom (
    .index      (twiddle_index),
    .twiddle_re (rom_re),
    .twiddle_im (rom_im)
  );

  sma_clock_gate u_gate_twiddle (
    .clk       (clk),
    .enable    (b_delay[0]),
    .scan_en   (scan_en),
    .gated_clk (clk_twiddle)
  );

  always_ff @(posedge clk_twiddle or negedge rst_n) begin
    if (!rst_n) begin
      w_early_re <= '0;
      w_early_im <= '0;
    end else begin
      w_early_re <= rom_re;
      w_early_im <= rom_im;
    end
  end

  // hold the twiddle beside the operand register
  sma_clock_gate u_gate_twiddle_hold (
    .clk       (clk),
    .enable    (b_delay[2]),
    .scan_en   (scan_en),
    .gated_clk (clk_twiddle_hold)
  );

  always_ff @(posedge clk_twiddle_hold or negedge rst_n) begin
    if (!rst_n) begin
      w_re <= '0;
      w_im <= '0;
    end else begin
      w_re <= w_early_re;
      w_im <= w_early_im;
    end
  end

  // multiply b by the twiddle
  sma_clock_gate u_gate_product (
    .clk       (clk),
    .enable    (b_delay[3]),
    .scan_en   (scan_en),
    .gated_clk (clk_product)
  );

  always_ff @(posedge clk_product or negedge rst_n) begin
    if (!rst_n) begin
      p_rr <= '0;
      p_ii <= '0;
      p_ri <= '0;
      p_ir <= '0;
    end else begin
      p_rr <= operand_re * w_re;
      p_ii <= operand_im * w_im;
      p_ri <= operand_re * w_im;
      p_ir <= operand_im * w_re;
    end
  end

  // add a, halve with round half up and saturate
  assign a_re_term = (33'(operand_re) <<< 15) + 33'sd32768;
  assign a_im_term = (33'(operand_im) <<< 15) + 33'sd32768;
  assign t_re      = 33'(p_rr) - 33'(p_ii);
  assign t_im      = 33'(p_ri) + 33'(p_ir);
  assign top       = {halve(a_re_term + t_re), halve(a_im_term + t_im)};
  assign bottom    = {halve(a_re_term - t_re), halve(a_im_term - t_im)};

  sma_clock_gate u_gate_hold (
    .clk       (clk),
    .enable    (a_delay[3]),
    .scan_en   (scan_en),
    .gated_clk (clk_hold)
  );

  always_ff @(posedge clk_hold or negedge rst_n) begin
    if (!rst_n) begin
      bottom_hold <= '0;
    end else begin
      bottom_hold <= bottom;
    end
  end

  // write a' then b'
  sma_clock_gate u_gate_out (
    .clk       (clk),
    .enable    (write_next),
    .scan_en   (scan_en),
    .gated_clk (clk_out)
  );

  always_ff @(posedge clk_out or negedge rst_n) begin
    if (!rst_n) begin
      wr_data <= '0;
    end else begin
      wr_data <= a_delay[3] ? top : bottom_hold;
    end
  end

  // check start against the control clock window
  start_in_window : assert property (@(posedge clk) disable iff (!rst_n) start |-> gate);
  start_component : assert property (@(posedge clk) disable iff (!rst_n) start |-> component <= 3'd4);

endmodule
