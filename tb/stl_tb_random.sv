class stl_tb_random;
  logic [63:0] state;

  // Own xorshift generator, so that every simulator and every netlist run sees the same traffic
  function new(input logic [63:0] seed);
    state = seed ^ 64'h2545_F491_4F6C_DD1D;
    if (state == 64'd0)
      state = 64'd1;
  endfunction

  function logic [63:0] next();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function int unsigned below(input int unsigned limit);
    logic [63:0] value;
    value = next();
    if (limit == 0)
      return 0;
    return value[63:32] % limit;
  endfunction

  function int range(input int low, input int high);
    return low + int'(below(high - low + 1));
  endfunction

  function bit chance(input int unsigned percent);
    return below(100) < percent;
  endfunction

  function logic [511:0] line();
    logic [511:0] value;
    for (int k = 0; k < 8; k++)
      value[64*k +: 64] = next();
    return value;
  endfunction

endclass
