package lze_sram_fault_pkg;

  string fault_macro = "";
  int    fault_address = 0;
  int    fault_bit = 0;
  bit    fault_value = 0;

  // A write that changes bit coupling_aggressor of the word at coupling_address to
  // coupling_aggressor_value forces bit coupling_victim to coupling_victim_value.
  string coupling_macro = "";
  int    coupling_address = 0;
  int    coupling_aggressor = 0;
  bit    coupling_aggressor_value = 1;
  int    coupling_victim = 0;
  bit    coupling_victim_value = 1;

  // wrapper instance that holds a macro model, from the model's own %m
  function automatic string wrapper_of(string path);
    int start;
    int previous_start;
    int previous_end;
    string component;

    start = 0;
    previous_start = 0;
    previous_end = -1;
    for (int i = 0; i <= path.len(); i++) begin
      if (i == path.len() || path[i] == ".") begin
        component = path.substr(start, i - 1);
        if (component == "u_macro") begin
          if (previous_end < previous_start) begin
            return "";
          end
          return path.substr(previous_start, previous_end);
        end
        previous_start = start;
        previous_end = i - 1;
        start = i + 1;
      end
    end
    return "";
  endfunction

  // A flattened netlist can prefix the wrapper's name (u_u_history0 for u_history0), so the
  // target is matched as a suffix. No wrapper name ends with another one.
  function automatic bit names(string wrapper, string target);
    int offset;

    if (target == "" || wrapper.len() < target.len()) begin
      return 1'b0;
    end
    offset = wrapper.len() - target.len();
    return wrapper.substr(offset, wrapper.len() - 1) == target;
  endfunction

  function automatic bit is_target(string wrapper);
    return names(wrapper, fault_macro);
  endfunction

  // a read of the faulty word returns the stuck bit
  function automatic logic [255:0] read_word(string wrapper, int address, logic [255:0] word);
    logic [255:0] result;

    result = word;
    if (is_target(wrapper) && address == fault_address && fault_bit >= 0 && fault_bit < 256) begin
      result[fault_bit[7:0]] = fault_value;
    end
    return result;
  endfunction

  // the word that a write stores, from the word it overwrites
  function automatic logic [255:0] write_word(string wrapper, int address, logic [255:0] previous,
                                              logic [255:0] word);
    logic [255:0] result;
    logic [7:0]   aggressor;

    result = word;
    aggressor = coupling_aggressor[7:0];
    if (address == coupling_address && names(wrapper, coupling_macro) && coupling_aggressor >= 0
        && coupling_aggressor < 256 && coupling_victim >= 0 && coupling_victim < 256
        && previous[aggressor] != word[aggressor] && word[aggressor] == coupling_aggressor_value) begin
      result[coupling_victim[7:0]] = coupling_victim_value;
    end
    return result;
  endfunction

endpackage
