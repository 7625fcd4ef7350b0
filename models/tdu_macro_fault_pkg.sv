// Read-fault injection for the macro models.
// The testbench sets the two path substrings, the word, the bit and the enable.
// A model whose instance path (%m) contains both substrings returns that bit of
// that word inverted on every read while the enable is set, so every March
// background sees it. An empty substring matches every path.
package tdu_macro_fault_pkg;

  bit    fault_enable = 1'b0;
  string fault_path_a = "";
  string fault_path_b = "";
  int    fault_word   = 0;
  int    fault_bit    = 0;

  function automatic bit path_has(string path, string part);
    int span;
    span = part.len();
    if (span == 0) begin
      return 1'b1;
    end
    for (int i = 0; i + span <= path.len(); i++) begin
      if (path.substr(i, i + span - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit fault_hits(string path, int word);
    return fault_enable && (word == fault_word) && path_has(path, fault_path_a) && path_has(path, fault_path_b);
  endfunction

endpackage
