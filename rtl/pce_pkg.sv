package pce_pkg;

  localparam int ENTRIES = 32;
  localparam int BEATS = 128;

  // beat a = 128 c + i lives in bank a mod B at row a div B
  function automatic logic [7:0] context_base_row(input int banks, input logic [3:0] context_index);
    logic [7:0] row;
    row = '0;
    for (int c = 0; c < 2 * banks; c++)
      if (context_index == 4'(c))
        row = 8'((BEATS * c) / banks);
    return row;
  endfunction

  function automatic logic [2:0] context_base_bank(input int banks, input logic [3:0] context_index);
    logic [2:0] bank;
    bank = '0;
    for (int c = 0; c < 2 * banks; c++)
      if (context_index == 4'(c))
        bank = 3'((BEATS * c) % banks);
    return bank;
  endfunction

endpackage
