module vta_key_code_check;

  // the interface document's count of miscorrected pairs
  localparam int MISCORRECTED = 96;
  localparam int WORDS = 200;

  logic [27:0] data;
  logic [33:0] word;
  logic [33:0] received;
  logic [27:0] corrected;
  logic        fixed;
  logic        failed;
  int          errors;

  vta_key_encode u_encode (
    .data (data),
    .word (word)
  );

  vta_key_decode u_decode (
    .word   (received),
    .data   (corrected),
    .fixed  (fixed),
    .failed (failed)
  );

  task automatic expect_outcome(input string what, input bit want_fixed, input bit want_failed, input bit want_data);
    #1;
    if (fixed !== want_fixed || failed !== want_failed || (want_data && corrected !== data)) begin
      errors++;
      if (errors <= 10)
        $display("ERROR %s: data %h word %h received %h gives data %h fixed %b failed %b", what, data, word, received,
                 corrected, fixed, failed);
    end
  endtask

  initial begin
    int singles;
    int detected;
    int miscorrected;
    int pair_miscorrected;
    int words;

    errors = 0;
    singles = 0;
    words = 0;
    for (int n = 0; n < WORDS; n++) begin
      // all zeros, all ones, each data bit alone, then random words
      if (n == 0)
        data = '0;
      else if (n == 1)
        data = '1;
      else if (n < 30)
        data = 28'(1) << (n - 2);
      else
        data = 28'($urandom);
      #1;
      words++;

      // a good word is used as it is
      received = word;
      expect_outcome("good word", 1'b0, 1'b0, 1'b1);
      if (n == 0 && word !== '0) begin
        errors++;
        $display("ERROR the empty word encodes to %h, not 0", word);
      end

      // every single error is corrected
      for (int i = 0; i < 34; i++) begin
        received = word ^ (34'(1) << i);
        expect_outcome($sformatf("single error in bit %0d", i), 1'b1, 1'b0, 1'b1);
        singles++;
      end

      // every double error is flagged or corrected in a third bit, never passed as good
      detected = 0;
      pair_miscorrected = 0;
      for (int i = 0; i < 34; i++) begin
        for (int j = i + 1; j < 34; j++) begin
          received = word ^ (34'(1) << i) ^ (34'(1) << j);
          #1;
          if (failed === 1'b1 && fixed === 1'b0) begin
            detected++;
          end else if (fixed === 1'b1 && failed === 1'b0) begin
            pair_miscorrected++;
          end else begin
            errors++;
            if (errors <= 10)
              $display("ERROR double error in bits %0d and %0d of %h: fixed %b failed %b", i, j, word, fixed, failed);
          end
        end
      end
      if (n == 0)
        miscorrected = pair_miscorrected;
      if (detected + pair_miscorrected != 561 || pair_miscorrected != miscorrected) begin
        errors++;
        $display("ERROR data %h: %0d pairs detected and %0d miscorrected", data, detected, pair_miscorrected);
      end
    end

    $display("FIGURE code_words %0d", words);
    $display("FIGURE code_single_errors_corrected %0d", singles);
    $display("FIGURE code_pairs_detected %0d", 561 - miscorrected);
    $display("FIGURE code_pairs_miscorrected %0d", miscorrected);
    if (miscorrected != MISCORRECTED) begin
      errors++;
      $display("ERROR %0d of the 561 pairs are miscorrected, the specification gives %0d", miscorrected, MISCORRECTED);
    end
    if (errors == 0)
      $display("CODE CHECK PASS");
    else
      $display("CODE CHECK FAIL, %0d errors", errors);
    $finish;
  end

endmodule
