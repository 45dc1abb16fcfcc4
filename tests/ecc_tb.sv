module ecc_tb;

  localparam int WORDS = 256;

  // DATA CODE
  logic [63:0] data;
  logic [7:0]  check;
  logic [63:0] received_data;
  logic [7:0]  received_check;
  logic [63:0] corrected;
  logic        single_error;
  logic        double_error;

  slc_ecc_enc u_enc (
    .data  (data),
    .check (check)
  );

  slc_ecc_dec u_dec (
    .data         (received_data),
    .check        (received_check),
    .corrected    (corrected),
    .single_error (single_error),
    .double_error (double_error)
  );

  // TAG CODE
  logic [38:0] tag;
  logic [6:0]  tag_check;
  logic [38:0] received_tag;
  logic [6:0]  received_tag_check;
  logic [38:0] tag_corrected;
  logic        tag_single_error;
  logic        tag_double_error;

  slc_tag_ecc_enc u_tag_enc (
    .data  (tag),
    .check (tag_check)
  );

  slc_tag_ecc_dec u_tag_dec (
    .data         (received_tag),
    .check        (received_tag_check),
    .corrected    (tag_corrected),
    .single_error (tag_single_error),
    .double_error (tag_double_error)
  );

  int misses;
  int checks;

  task automatic miss(input string what);
    misses++;
    if (misses <= 20) begin
      $display("MISS %s", what);
    end
  endtask

  // MATRIX SHAPE
  // Encoding a one-hot word gives that bit's column.
  task automatic check_data_matrix();
    logic [7:0] column [64];
    int row_weight [8];
    int weight;
    int heaviest;
    int lightest;
    for (int row = 0; row < 8; row++) begin
      row_weight[row] = 0;
    end
    for (int i = 0; i < 64; i++) begin
      data = 64'd1 << i;
      #1;
      column[i] = check;
      weight = $countones(check);
      if (weight % 2 == 0 || weight < 3) begin
        miss($sformatf("data column %0d is %b", i, check));
      end
      for (int row = 0; row < 8; row++) begin
        row_weight[row] += check[row];
      end
      for (int j = 0; j < i; j++) begin
        if (column[j] == column[i]) begin
          miss($sformatf("data columns %0d and %0d are equal", j, i));
        end
      end
    end
    heaviest = row_weight[0];
    lightest = row_weight[0];
    for (int row = 1; row < 8; row++) begin
      heaviest = row_weight[row] > heaviest ? row_weight[row] : heaviest;
      lightest = row_weight[row] < lightest ? row_weight[row] : lightest;
    end
    if (heaviest - lightest > 1) begin
      miss($sformatf("data rows from %0d to %0d bits", lightest, heaviest));
    end
    $display("data code rows cover %0d to %0d data bits", lightest, heaviest);
  endtask

  task automatic check_tag_matrix();
    logic [6:0] column [39];
    int row_weight [7];
    int weight;
    int heaviest;
    int lightest;
    for (int row = 0; row < 7; row++) begin
      row_weight[row] = 0;
    end
    for (int i = 0; i < 39; i++) begin
      tag = 39'd1 << i;
      #1;
      column[i] = tag_check;
      weight = $countones(tag_check);
      if (weight % 2 == 0 || weight < 3) begin
        miss($sformatf("tag column %0d is %b", i, tag_check));
      end
      for (int row = 0; row < 7; row++) begin
        row_weight[row] += tag_check[row];
      end
      for (int j = 0; j < i; j++) begin
        if (column[j] == column[i]) begin
          miss($sformatf("tag columns %0d and %0d are equal", j, i));
        end
      end
    end
    heaviest = row_weight[0];
    lightest = row_weight[0];
    for (int row = 1; row < 7; row++) begin
      heaviest = row_weight[row] > heaviest ? row_weight[row] : heaviest;
      lightest = row_weight[row] < lightest ? row_weight[row] : lightest;
    end
    if (heaviest - lightest > 1) begin
      miss($sformatf("tag rows from %0d to %0d bits", lightest, heaviest));
    end
    $display("tag code rows cover %0d to %0d data bits", lightest, heaviest);
  endtask

  // DATA WORDS
  // Bits 0 to 63 of the codeword are data and 64 to 71 the check bits.
  task automatic check_data_word(input logic [63:0] word);
    logic [71:0] codeword;
    logic [71:0] flipped;
    data = word;
    #1;
    codeword = {check, word};

    {received_check, received_data} = codeword;
    #1;
    checks++;
    if (single_error || double_error || corrected !== word) begin
      miss($sformatf("clean data word %h flagged %b%b", word, single_error, double_error));
    end

    for (int i = 0; i < 72; i++) begin
      flipped = codeword ^ (72'd1 << i);
      {received_check, received_data} = flipped;
      #1;
      checks++;
      if (single_error !== 1'b1 || double_error !== 1'b0 || corrected !== word) begin
        miss($sformatf("data word %h bit %0d: single %b double %b corrected %h", word, i, single_error, double_error, corrected));
      end
    end

    for (int i = 0; i < 72; i++) begin
      for (int j = i + 1; j < 72; j++) begin
        flipped = codeword ^ (72'd1 << i) ^ (72'd1 << j);
        {received_check, received_data} = flipped;
        #1;
        checks++;
        if (double_error !== 1'b1 || single_error !== 1'b0) begin
          miss($sformatf("data word %h bits %0d %0d: single %b double %b", word, i, j, single_error, double_error));
        end
      end
    end
  endtask

  // TAG WORDS
  task automatic check_tag_word(input logic [38:0] word);
    logic [45:0] codeword;
    logic [45:0] flipped;
    tag = word;
    #1;
    codeword = {tag_check, word};

    {received_tag_check, received_tag} = codeword;
    #1;
    checks++;
    if (tag_single_error || tag_double_error || tag_corrected !== word) begin
      miss($sformatf("clean tag %h flagged %b%b", word, tag_single_error, tag_double_error));
    end

    for (int i = 0; i < 46; i++) begin
      flipped = codeword ^ (46'd1 << i);
      {received_tag_check, received_tag} = flipped;
      #1;
      checks++;
      if (tag_single_error !== 1'b1 || tag_double_error !== 1'b0 || tag_corrected !== word) begin
        miss($sformatf("tag %h bit %0d: single %b double %b corrected %h", word, i, tag_single_error, tag_double_error, tag_corrected));
      end
    end

    for (int i = 0; i < 46; i++) begin
      for (int j = i + 1; j < 46; j++) begin
        flipped = codeword ^ (46'd1 << i) ^ (46'd1 << j);
        {received_tag_check, received_tag} = flipped;
        #1;
        checks++;
        if (tag_double_error !== 1'b1 || tag_single_error !== 1'b0) begin
          miss($sformatf("tag %h bits %0d %0d: single %b double %b", word, i, j, tag_single_error, tag_double_error));
        end
      end
    end
  endtask

  // SEQUENCE
  initial begin
    logic [63:0] word;
    logic [38:0] tag_word;
    misses = 0;
    checks = 0;
    check_data_matrix();
    check_tag_matrix();

    check_data_word(64'd0);
    check_data_word({64{1'b1}});
    check_tag_word(39'd0);
    check_tag_word({39{1'b1}});
    for (int n = 0; n < WORDS; n++) begin
      word = {$urandom, $urandom};
      tag_word = 39'({$urandom, $urandom});
      check_data_word(word);
      check_tag_word(tag_word);
    end

    $display("%0d decodes, %0d misses", checks, misses);
    if (misses == 0) begin
      $display("ECC TEST PASS");
    end else begin
      $display("ECC TEST FAIL");
    end
    $finish;
  end

endmodule
