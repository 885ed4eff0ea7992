// ---------------------------------------------------------------------------
// codeword_buffer.sv  Three-codeword store for the decoder
// ---------------------------------------------------------------------------

module codeword_buffer #(
  parameter  int CHIEN_WIDTH = 32,
  localparam int GROUPS      = 512 / CHIEN_WIDTH,
  localparam int GROUP_BITS  = $clog2(GROUPS)
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_enable,

  input  logic [31:0]             write_data,
  input  logic                    write_valid,
  input  logic [3:0]              write_word,
  input  logic [1:0]              write_slot,

  input  logic                    read_enable,
  input  logic [1:0]              read_slot,
  input  logic [GROUP_BITS-1:0]   read_group,
  output logic [CHIEN_WIDTH-1:0]  read_data
);

  localparam int SLOTS           = 3;
  localparam int WORDS           = 16;
  localparam int WORDS_PER_GROUP = CHIEN_WIDTH / 32;

  // ---------------------------------------------------------------------------
  // Write stage
  // ---------------------------------------------------------------------------

  logic [31:0]  stage_data;
  logic         stage_valid;
  logic [3:0]   stage_word;
  logic [1:0]   stage_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      stage_data <= write_data;
      stage_word <= write_word;
      stage_slot <= write_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Storage, one clock gate a word
  // ---------------------------------------------------------------------------

  logic [31:0] store [SLOTS][WORDS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar w = 0; w < WORDS; w++) begin : g_word
      logic        word_enable;
      logic        word_clk;
      logic [31:0] word_data;

      assign word_enable = stage_valid && (stage_slot == 2'(s)) && (stage_word == 4'(w));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (word_enable),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_data <= stage_data;
      end

      assign store[s][w] = word_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Read register
  // ---------------------------------------------------------------------------

  logic [CHIEN_WIDTH-1:0] group_data;

  always_comb begin
    group_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (read_slot == 2'(s) && read_group == GROUP_BITS'(g)) begin
          for (int k = 0; k < WORDS_PER_GROUP; k++) begin
            group_data[32*k +: 32] = store[s][WORDS_PER_GROUP*g + k];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_data <= group_data;
    end
  end

endmodule
