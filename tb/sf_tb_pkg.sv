package sf_tb_pkg;

  // GEOMETRY
  localparam int WAYS = 10;                 // the specification's way count, 5,120 entries a slice
  localparam int PAIRS = WAYS / 2;
  localparam int ROWS = 256;
  localparam int SETS = 2 * ROWS;
  localparam int TABLE_DEPTH = 48;
  localparam int NEVER = 32'h3fff_ffff;

  // OPCODES
  localparam logic [1:0] READ_SHARED = 2'd0;
  localparam logic [1:0] READ_UNIQUE = 2'd1;
  localparam logic [1:0] EVICT = 2'd2;
  localparam logic [1:0] LOOKUP = 2'd3;

  // REGISTER WORDS
  localparam logic [3:0] WAY_ENABLE = 4'd0;
  localparam logic [3:0] STATUS = 4'd1;
  localparam logic [3:0] ECC_CORRECTED = 4'd2;
  localparam logic [3:0] ECC_UNCORRECTABLE = 4'd3;
  localparam logic [3:0] ECC_LAST = 4'd4;
  localparam logic [3:0] ECC_INJECT = 4'd5;

  localparam logic [PAIRS-1:0] ALL_PAIRS = '1;

  // TYPES
  typedef struct packed {
    logic [22:0] tag;
    logic [3:0]  presence;
    logic        is_unique;
  } entry_t;

  typedef struct packed {
    logic [33:0] addr;
    logic [1:0]  opcode;
    logic [1:0]  cluster;
    logic [7:0]  id;
  } request_t;

  typedef struct packed {
    logic       hit;
    logic [3:0] presence;
    logic       is_unique;
  } answer_t;

  typedef struct packed {
    logic [7:0] stray;
    logic [7:0] failed;
    logic       spare;
    logic       rejected;
    logic [8:0] rows;
    logic [2:0] pair;
    logic       kind;
    logic       busy;
  } status_t;

  typedef struct packed {
    logic [16:0] spare;
    logic        overwritten;
    logic [2:0]  pair;
    logic [7:0]  row;
    logic        bank;
    logic        kind;
    logic        valid;
  } ecc_last_t;

  typedef enum int {
    WORD_CLEAN,
    WORD_CORRECTED,
    WORD_UNCORRECTABLE
  } word_result_t;

  // ADDRESS FIELDS
  function automatic int set_of(logic [33:0] addr);
    return {addr[2], addr[10:3]};
  endfunction

  function automatic logic [33:0] line_address(logic [22:0] tag, int set, logic [1:0] slice);
    return {tag, set[7:0], set[8], slice};
  endfunction

  function automatic string opcode_name(logic [1:0] opcode);
    case (opcode)
      READ_SHARED: return "read-shared";
      READ_UNIQUE: return "read-unique";
      EVICT:       return "evict";
      default:     return "lookup";
    endcase
  endfunction

  function automatic string request_text(request_t request);
    return $sformatf("%s of %h (set %0d) by cluster %0d, id %0d", opcode_name(request.opcode), request.addr,
                     set_of(request.addr), request.cluster, request.id);
  endfunction

  function automatic string answer_text(answer_t answer);
    return $sformatf("hit %b presence %b unique %b", answer.hit, answer.presence, answer.is_unique);
  endfunction

  // VICTIM START
  // Of the 16 values of the low LFSR bits, those that start the victim search at this way
  function automatic int start_weight(int way);
    return int'(way < WAYS) + int'(way + WAYS < 16);
  endfunction

  // HSIAO (64,56) CODE
  // Next byte of the same weight, in increasing order
  function automatic logic [7:0] next_column(logic [7:0] column);
    int value = column;
    int lowest = value & -value;
    int ripple = value + lowest;
    return 8'((((ripple ^ value) >> 2) / lowest) | ripple);
  endfunction

  function automatic logic [7:0] hsiao_column(int data_bit);
    logic [7:0] column = 8'h07;
    for (int step = 0; step < data_bit; step++)
      column = next_column(column);
    return column;
  endfunction

  function automatic logic [7:0] hsiao_check(logic [55:0] data);
    logic [7:0] check = '0;
    logic [7:0] column = 8'h07;
    for (int i = 0; i < 56; i++) begin
      if (data[i])
        check ^= column;
      column = next_column(column);
    end
    return check;
  endfunction

  function automatic logic [63:0] hsiao_encode(logic [55:0] data);
    return {hsiao_check(data), data};
  endfunction

  function automatic word_result_t hsiao_decode(logic [63:0] word, output logic [55:0] data);
    logic [7:0] syndrome = word[63:56] ^ hsiao_check(word[55:0]);
    logic [7:0] column = 8'h07;
    data = word[55:0];
    if (syndrome == 8'h00)
      return WORD_CLEAN;
    if ($countones(syndrome) == 1)
      return WORD_CORRECTED;
    for (int i = 0; i < 56; i++) begin
      if (syndrome == column) begin
        data[i] = ~data[i];
        return WORD_CORRECTED;
      end
      column = next_column(column);
    end
    return WORD_UNCORRECTABLE;
  endfunction

  // What a read makes of a word written with the ECC_INJECT flips
  function automatic word_result_t injection_result(logic [55:0] data, int first, int second, logic two);
    logic [63:0] word = hsiao_encode(data);
    logic [55:0] decoded;
    word_result_t result;
    word[first] = ~word[first];
    if (two)
      word[second] = ~word[second];
    result = hsiao_decode(word, decoded);
    if (result == WORD_CORRECTED && decoded != data)
      return WORD_UNCORRECTABLE;
    return result;
  endfunction

  function automatic logic [31:0] inject_word(int first, int second, logic two, logic bank, logic arm);
    logic [31:0] word = '0;
    word[5:0] = first[5:0];
    word[13:8] = second[5:0];
    word[16] = two;
    word[20] = bank;
    word[31] = arm;
    return word;
  endfunction

  // Columns rise, have weight three, and each check bit covers 21 data bits
  function automatic bit hsiao_sound();
    int covered[8];
    logic [7:0] column = 8'h07;
    logic [7:0] previous = 8'h00;
    for (int j = 0; j < 8; j++)
      covered[j] = 0;
    for (int i = 0; i < 56; i++) begin
      if ($countones(column) != 3 || column <= previous)
        return 0;
      for (int j = 0; j < 8; j++)
        covered[j] += column[j];
      previous = column;
      column = next_column(column);
    end
    for (int j = 0; j < 8; j++)
      if (covered[j] != 21)
        return 0;
    return hsiao_check('0) == 8'h00 && hsiao_column(4) == 8'h13 && previous == 8'he0;
  endfunction

endpackage
