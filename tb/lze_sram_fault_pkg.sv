package lze_sram_fault_pkg;

  string fault_macro = "";
  int    fault_address = 0;
  int    fault_bit = 0;
  bit    fault_value = 0;

  // Coupling fault n: a write that changes bit coupling_aggressor[n] of the word at coupling_address[n]
  // to coupling_aggressor_value[n] forces bit coupling_victim[n] to coupling_victim_value[n].
  localparam int COUPLING_FAULTS = 4;
  string coupling_macro [COUPLING_FAULTS];
  int    coupling_address [COUPLING_FAULTS];
  int    coupling_aggressor [COUPLING_FAULTS];
  bit    coupling_aggressor_value [COUPLING_FAULTS];
  int    coupling_victim [COUPLING_FAULTS];
  bit    coupling_victim_value [COUPLING_FAULTS];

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
    for (int n = 0; n < COUPLING_FAULTS; n++) begin
      aggressor = coupling_aggressor[n][7:0];
      if (address == coupling_address[n] && names(wrapper, coupling_macro[n]) && coupling_aggressor[n] >= 0
          && coupling_aggressor[n] < 256 && coupling_victim[n] >= 0 && coupling_victim[n] < 256
          && previous[aggressor] != word[aggressor] && word[aggressor] == coupling_aggressor_value[n]) begin
        result[coupling_victim[n][7:0]] = coupling_victim_value[n];
      end
    end
    return result;
  endfunction

endpackage
