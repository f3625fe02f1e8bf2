// Word builders and the random source of the top-level testbench
package rfe_stimulus_pkg;

  // xorshift32, so that a run gives the same stimulus in every simulator
  class rfe_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed == 0 ? 32'h9e3779b9 : seed * 32'h9e3779b9 + 32'h7f4a7c15;
      repeat (8) void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // 0 to limit-1
    function int unsigned below(int unsigned limit);
      return limit == 0 ? 0 : next() % limit;
    endfunction

    function bit percent(int unsigned chance);
      return below(100) < chance;
    endfunction
  endclass

  function automatic bit [127:0] hit_word(bit [31:0] document, bit [3:0] term, bit [2:0] field, bit [23:0] position, bit last);
    bit [127:0] word;
    word = '0;
    word[127:126] = 2'd0;
    word[63] = last;
    word[62:59] = term;
    word[58:56] = field;
    word[55:24] = document;
    word[23:0] = position;
    return word;
  endfunction

  function automatic bit [127:0] header_word(bit table_index, bit [7:0] row);
    bit [127:0] word;
    word = '0;
    word[127:126] = 2'd1;
    word[8] = table_index;
    word[7:0] = row;
    return word;
  endfunction

  function automatic bit [127:0] status_request();
    bit [127:0] word;
    word = '0;
    word[127:126] = 2'd2;
    return word;
  endfunction

  function automatic bit [127:0] reserved_word(bit [125:0] filler);
    return {2'd3, filler};
  endfunction

  // one 32-bit lane record of an expansion table row
  function automatic bit [31:0] lane_record(bit valid, bit [1:0] select, bit [9:0] base, bit [15:0] weight);
    return {valid, 3'b000, select, base, weight};
  endfunction

  function automatic bit [7:0] table_row(bit [3:0] term, bit [2:0] field, bit first);
    return {term, field, first};
  endfunction

endpackage
