module tb_fragment_table;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        clear = 1'b0;
  logic        lookup = 1'b0;
  logic [79:0] lookup_id = '0;
  logic        record = 1'b0;
  logic [79:0] record_id = '0;
  logic        record_is_key = 1'b0;
  logic [63:0] record_mix = '0;
  logic [31:0] record_hash = '0;
  logic [3:0]  record_analyzer = '0;

  logic        hit, reference_hit, expected_hit;
  logic        hit_is_key, reference_is_key, expected_is_key;
  logic [63:0] hit_mix, reference_mix, expected_mix;
  logic [31:0] hit_hash, reference_hash, expected_hash;
  logic [3:0]  hit_analyzer, reference_analyzer, expected_analyzer;

  fragment_table table_under_test (
    .clk, .reset, .clear, .lookup, .lookup_id, .hit, .hit_is_key, .hit_mix, .hit_hash, .hit_analyzer,
    .record, .record_id, .record_is_key, .record_mix, .record_hash, .record_analyzer);

  fragment_table_reference reference (
    .clk, .reset, .clear, .lookup, .lookup_id,
    .hit(reference_hit), .hit_is_key(reference_is_key), .hit_mix(reference_mix), .hit_hash(reference_hash),
    .hit_analyzer(reference_analyzer),
    .record, .record_id, .record_is_key, .record_mix, .record_hash, .record_analyzer);

  // the reference answers a clock earlier
  always @(posedge clk) begin
    expected_hit      <= reference_hit;
    expected_is_key   <= reference_is_key;
    expected_mix      <= reference_mix;
    expected_hash     <= reference_hash;
    expected_analyzer <= reference_analyzer;
  end

  always #5 clk = !clk;

  // identifiers from a small pool, so that lookups find records, and pool
  // members that share a folded index, so that records evict each other
  logic [79:0] pool [16];
  logic [79:0] recent_id = '0;
  int          hits, misses, near_records, near_clears, failures;
  logic        collide;

  function automatic logic [79:0] random_id();
    return {$urandom(), $urandom(), 16'($urandom())};
  endfunction

  // the same fold, with the lowest group changed to make up for a changed group 1
  function automatic logic [79:0] same_index(input logic [79:0] id);
    logic [5:0] change;
    change = 6'($urandom());
    return {id[79:12], id[11:6] ^ change, id[5:0] ^ change};
  endfunction

  // answers are compared three clocks after each lookup
  logic [2:0] answer_due;

  always @(posedge clk) begin
    answer_due <= {answer_due[1:0], lookup};
    if (reset) answer_due <= '0;
    if (answer_due[2]) begin
      if (hit !== expected_hit || (expected_hit && {hit_is_key, hit_mix, hit_hash, hit_analyzer}
                                   !== {expected_is_key, expected_mix, expected_hash, expected_analyzer})) begin
        failures++;
        if (failures <= 5) $display("FAIL at %0t: hit %0b, reference %0b", $time, hit, expected_hit);
      end
      if (expected_hit) hits++; else misses++;
    end
  end

  initial begin
    int   seed;
    logic looked_up;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    collide = $test$plusargs("collide");
    void'($urandom(seed));
    for (int i = 0; i < 8; i++) pool[i] = random_id();
    for (int i = 8; i < 16; i++) pool[i] = same_index(pool[i - 8]);
    answer_due = '0;
    looked_up  = 1'b0;
    repeat (3) @(posedge clk);
    reset <= 1'b0;

    for (int cycle = 0; cycle < 200000; cycle++) begin
      @(negedge clk);
      lookup          = $urandom_range(0, 2) == 0;
      lookup_id       = $urandom_range(0, 3) == 0 ? same_index(pool[$urandom_range(0, 15)]) : pool[$urandom_range(0, 15)];
      record_id       = pool[$urandom_range(0, 15)];
      record_is_key   = 1'($urandom());
      record_mix      = {$urandom(), $urandom()};
      record_hash     = $urandom();
      record_analyzer = 4'($urandom());

      // no record in the clock of a lookup, as in the engine
      record = $urandom_range(0, 1) == 0 && !lookup;
      if (collide && cycle == 1000) begin
        lookup = 1'b1;
        record = 1'b1;
      end

      // often of the identifier last looked up, and often in the clock right
      // after its lookup, which the lookup must not see
      if (record && $urandom_range(0, 1) == 0) record_id = recent_id;
      if (record && looked_up) near_records++;

      // clears are rare, except in the clock of a lookup and the clock after
      clear = $urandom_range(0, 5000) == 0 || ((lookup || looked_up) && $urandom_range(0, 200) == 0);
      if (clear && (lookup || looked_up)) near_clears++;

      if (cycle % 50000 == 49999) for (int i = 0; i < 16; i++) pool[i] = i < 8 ? random_id() : same_index(pool[i - 8]);
      if (lookup) recent_id = lookup_id;
      looked_up = lookup;
    end
    @(negedge clk);
    lookup = 1'b0;
    record = 1'b0;
    clear  = 1'b0;
    repeat (4) @(posedge clk);

    $display("%0d lookups answered: %0d hits, %0d misses; %0d records in the clock after a lookup, %0d clears around one",
             hits + misses, hits, misses, near_records, near_clears);
    if (failures == 0 && hits > 1000 && misses > 1000 && near_records > 1000 && near_clears > 50)
      $display("fragment table passed: 0 failures");
    else $display("FAIL: %0d failures", failures);
    $finish;
  end

endmodule
