// Expectations shared by the cluster smoke testbench and its lane stand-ins
package top_unit_pkg;

  // One lane op as the lane must see it, with its eight mask nibbles
  typedef struct packed {
    logic [3:0]  tag;
    logic [5:0]  code;
    logic [2:0]  mreg;
    logic        sat;
    logic [31:0] scalar;
    logic [31:0] mask;
  } lane_expect_t;

  lane_expect_t lane_expect [4][$];

  int errors;
  int early_dones;
  int nibbles_seen [4];
  int loads_done [4];

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR %s", $time, message);
    end
  endfunction

  function automatic int popcount4(logic [3:0] bits);
    return int'(bits[0]) + int'(bits[1]) + int'(bits[2]) + int'(bits[3]);
  endfunction

  function automatic logic [31:0] load_word(int load, int group, int element);
    return {8'(load), 8'(group), 8'(element), 8'hA5};
  endfunction

  function automatic logic [31:0] store_word(int store, int group, int element);
    return {8'(store), 8'(group), 8'(element), 8'h5C};
  endfunction

endpackage
