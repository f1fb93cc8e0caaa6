// CRC-32C of the decompressed bytes, 8 bytes a cycle, with a byte-serial tail
module dcmp_lane_crc (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ev_valid,
  input  logic [127:0] ev_data,
  input  logic [4:0]   ev_count,
  input  logic         ev_last,
  input  logic         ev_tag,

  input  logic [31:0]  expected0,
  input  logic [31:0]  expected1,

  output logic         done,
  output logic         done_ok
);

  localparam logic [31:0] POLY = 32'h82F63B78;
  localparam logic [31:0] INIT = 32'hFFFFFFFF;

  function automatic logic [31:0] crc_byte(input logic [31:0] c, input logic [7:0] b);
    logic [31:0] x;
    x = c ^ {24'd0, b};
    for (int i = 0; i < 8; i++) begin
      x = x[0] ? ((x >> 1) ^ POLY) : (x >> 1);
    end
    return x;
  endfunction

  // Eight bytes at once as one XOR matrix over {word, crc}, so each bit is a
  // balanced tree rather than eight byte steps in series
  function automatic logic [31:0][95:0] word_matrix();
    logic [31:0][95:0] m;
    logic [31:0] x;
    logic [95:0] unit;
    for (int b = 0; b < 96; b++) begin
      unit = 96'd1 << b;
      x = unit[31:0];
      for (int k = 0; k < 8; k++) begin
        x = crc_byte(x, unit[32 + 8*k +: 8]);
      end
      for (int j = 0; j < 32; j++) begin
        m[j][b] = x[j];
      end
    end
    return m;
  endfunction

  localparam logic [31:0][95:0] WORD_MATRIX = word_matrix();

  function automatic logic [31:0] crc_word(input logic [31:0] c, input logic [63:0] w);
    logic [31:0] x;
    for (int j = 0; j < 32; j++) begin
      x[j] = ^({w, c} & WORD_MATRIX[j]);
    end
    return x;
  endfunction

  // Event buffer, taken as two words in the two cycles after the event
  logic         hold_valid;
  logic         hold_half;
  logic [127:0] hold_data;
  logic [4:0]   hold_count;
  logic         hold_last;
  logic         hold_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_half <= 1'b0;
      hold_data <= '0;
      hold_count <= '0;
      hold_last <= 1'b0;
      hold_tag <= 1'b0;
    end else if (ev_valid) begin
      hold_valid <= 1'b1;
      hold_half <= 1'b0;
      hold_data <= ev_data;
      hold_count <= ev_count;
      hold_last <= ev_last;
      hold_tag <= ev_tag;
    end else if (hold_valid && !hold_half) begin
      hold_half <= 1'b1;
    end else begin
      hold_valid <= 1'b0;
    end
  end

  logic [63:0] word;
  logic [3:0]  bytes;

  assign word = hold_half ? hold_data[127:64] : hold_data[63:0];

  always_comb begin
    if (hold_half) begin
      bytes = (hold_count > 5'd8) ? 4'(hold_count - 5'd8) : 4'd0;
    end else begin
      bytes = (hold_count >= 5'd8) ? 4'd8 : hold_count[3:0];
    end
  end

  // Running value and tail
  logic [31:0] crc;
  logic [31:0] crc_after;
  logic        tail_start;
  logic        word_final;
  logic        tail_on;
  logic [31:0] tail_crc;
  logic [55:0] tail_data;
  logic [2:0]  tail_left;
  logic        tail_tag;
  logic        fin_valid;
  logic [31:0] fin_crc;
  logic        fin_tag;

  assign crc_after = (bytes == 4'd8) ? crc_word(crc, word) : crc;
  assign tail_start = hold_valid && (bytes != 4'd0) && (bytes != 4'd8);
  assign word_final = hold_valid && hold_half && hold_last && !tail_start && !(hold_count < 5'd8 && hold_count != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc <= INIT;
      tail_on <= 1'b0;
      tail_crc <= '0;
      tail_data <= '0;
      tail_left <= '0;
      tail_tag <= 1'b0;
      fin_valid <= 1'b0;
      fin_crc <= '0;
      fin_tag <= 1'b0;
    end else begin
      fin_valid <= 1'b0;

      if (hold_valid) begin
        crc <= crc_after;
      end

      if (tail_start) begin
        crc <= INIT;
        tail_on <= 1'b1;
        tail_crc <= crc;
        tail_data <= word[55:0];
        tail_left <= bytes[2:0];
        tail_tag <= hold_tag;
      end else if (tail_on) begin
        tail_crc <= crc_byte(tail_crc, tail_data[7:0]);
        tail_data <= tail_data >> 8;
        tail_left <= tail_left - 3'd1;
        if (tail_left == 3'd1) begin
          tail_on <= 1'b0;
          fin_valid <= 1'b1;
          fin_crc <= crc_byte(tail_crc, tail_data[7:0]);
          fin_tag <= tail_tag;
        end
      end

      if (word_final) begin
        crc <= INIT;
        fin_valid <= 1'b1;
        fin_crc <= crc_after;
        fin_tag <= hold_tag;
      end
    end
  end

  // Check against the descriptor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      done_ok <= 1'b0;
    end else begin
      done <= fin_valid;
      done_ok <= ~fin_crc == (fin_tag ? expected1 : expected0);
    end
  end

endmodule
