package macro_fault_pkg;

  // planted stuck-at cell, off while fault_instance is empty
  string fault_instance = "";
  int    fault_word = 0;
  int    fault_bit = 0;
  bit    fault_value = 1'b0;

  // accesses of each macro model, by the index that add_macro gave it
  string macro_paths[$];
  int    macro_accesses[$];

  function automatic int add_macro(string path);
    macro_paths.push_back(path);
    macro_accesses.push_back(0);
    return macro_paths.size() - 1;
  endfunction

  // clock edges of each model by its path, counted while count_clocks is set
  bit    count_clocks = 1'b0;
  int    clock_edges [string];

  function automatic void note_clock(string path);
    if (!count_clocks) begin
      return;
    end
    if (clock_edges.exists(path)) begin
      clock_edges[path]++;
    end else begin
      clock_edges[path] = 1;
    end
  endfunction

  function automatic bit name_char(byte character);
    return (character >= "a" && character <= "z") ||
           (character >= "A" && character <= "Z") ||
           (character >= "0" && character <= "9");
  endfunction

  // The name must match whole name parts: the characters on either side of it in the path
  // must not be letters or digits. That keeps u_factor_1 from matching u_factor_10 and
  // still finds u_factor_1 inside a flattened name such as u_lane_1_u_factor_1_u_macro.
  function automatic bit path_matches(string path, string name);
    int length;
    length = name.len();
    if (length == 0) begin
      return 1'b0;
    end
    for (int i = 0; i + length <= path.len(); i++) begin
      if (path.substr(i, i + length - 1) == name &&
          (i == 0 || !name_char(path[i-1])) &&
          (i + length == path.len() || !name_char(path[i+length]))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
