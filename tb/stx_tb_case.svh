// ============================================================================
// stx_tb_case.svh: test case files from the reference model
// ============================================================================

  localparam int          MAX_COLS  = 16;
  localparam int          MAX_WORDS = MAX_COLS * 256;
  localparam int          SET_WORDS = 20;
  localparam logic [63:0] NO_WORD   = '1;

  logic [31:0]  case_meta   [4];
  logic [31:0]  case_ground [256];
  logic [31:0]  case_set    [MAX_COLS * SET_WORDS];
  logic [127:0] case_beat   [MAX_COLS * BEATS];
  logic [63:0]  case_exp    [MAX_WORDS + 1];
  int           case_first  [MAX_COLS + 1];
  int           case_cols;
  int           case_words;
  int           case_frame_cols;
  string        case_name;

  function automatic bit open_check(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail_fatal($sformatf("case file %s is missing", path));
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int    column;
    folder    = {cases_dir, "/", name, "/"};
    case_name = name;
    if (!open_check({folder, "meta.hex"}) || !open_check({folder, "ground.hex"})
        || !open_check({folder, "settings.hex"}) || !open_check({folder, "beats.hex"})
        || !open_check({folder, "expect.hex"})) begin
      case_cols = 0;
      return;
    end

    foreach (case_exp[i]) case_exp[i] = NO_WORD;
    foreach (case_meta[i]) case_meta[i] = '1;
    $readmemh({folder, "meta.hex"},     case_meta);
    $readmemh({folder, "ground.hex"},   case_ground);
    $readmemh({folder, "settings.hex"}, case_set);
    $readmemh({folder, "beats.hex"},    case_beat);
    $readmemh({folder, "expect.hex"},   case_exp);

    case_cols       = int'(case_meta[0]);
    case_words      = int'(case_meta[1]);
    case_frame_cols = int'(case_meta[2]);
    if (case_cols < 1 || case_cols > MAX_COLS || case_words < 1 || case_words > MAX_WORDS
        || case_frame_cols < case_cols || case_frame_cols > 1023) begin
      fail_fatal($sformatf("case %s: meta.hex gives %0d columns, %0d words, FRAME_COLS %0d",
                     name, case_cols, case_words, case_frame_cols));
      return;
    end
    if (case_exp[case_words - 1] == NO_WORD || case_exp[case_words] != NO_WORD) begin
      fail_fatal($sformatf("case %s: expect.hex does not hold exactly %0d words", name, case_words));
      return;
    end

    // first word of every column
    column = 0;
    case_first[0] = 0;
    for (int i = 0; i < case_words; i++) begin
      if (int'(case_exp[i][48:39]) != column) begin
        if (i == 0 || int'(case_exp[i][48:39]) != column + 1 || !case_exp[i - 1][49]) begin
          fail_fatal($sformatf("case %s: expect.hex word %0d is out of column order", name, i));
          return;
        end
        column++;
        case_first[column] = i;
      end
    end
    if (column != case_cols - 1 || !case_exp[case_words - 1][49]) begin
      fail_fatal($sformatf("case %s: expect.hex covers %0d of %0d columns", name, column + 1, case_cols));
      return;
    end
    case_first[case_cols] = case_words;
    note($sformatf("case %s: %0d columns, %0d stixel words", name, case_cols, case_words));
  endtask

  // Column i of the longer stream replays column i mod C of the files, and
  // its words carry column index i.
  task automatic extend_case(input int count);
    int source;
    int words;
    if (count > MAX_COLS) begin
      fail_fatal($sformatf("case %s: %0d columns asked for, at most %0d", case_name, count, MAX_COLS));
      return;
    end
    words = case_words;
    for (int column = case_cols; column < count; column++) begin
      source = column % case_cols;
      for (int k = 0; k < BEATS; k++) case_beat[column * BEATS + k] = case_beat[source * BEATS + k];
      for (int i = 0; i < SET_WORDS; i++)
        case_set[column * SET_WORDS + i] = case_set[source * SET_WORDS + i];
      for (int i = case_first[source]; i < case_first[source + 1]; i++) begin
        case_exp[words]        = case_exp[i];
        case_exp[words][48:39] = 10'(column);
        words++;
      end
      case_first[column + 1] = words;
    end
    case_exp[words] = NO_WORD;
    note($sformatf("case %s: %0d columns as %0d, %0d stixel words", case_name, case_cols, count, words));
    case_cols       = count;
    case_words      = words;
    case_frame_cols = count;
  endtask

  function automatic logic [31:0] case_setting(int column, int index);
    return case_set[column * SET_WORDS + index];
  endfunction

  function automatic string word_text(logic [63:0] word);
    return $sformatf("%016h (u %0d, v %0d, class %0d, mean %0d, count %0d, column %0d, last %0d)",
                     word, word[7:0], word[15:8], word[18:16], word[29:19], word[38:30],
                     word[48:39], word[49]);
  endfunction
