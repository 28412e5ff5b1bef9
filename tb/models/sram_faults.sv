// Memory faults that the testbench sets in the SRAM models
package sram_faults;

  typedef enum int {
    NONE,
    STUCK_AT_0,
    STUCK_AT_1,
    ADDRESS,
    COUPLING
  } kind_t;

  // Faulty instance, by a part of its path such as "u_pipe0.u_thr". An
  // address fault sends accesses of address to other, and a coupling fault
  // sets the bit of other when a write raises that bit of address.
  kind_t kind = NONE;
  string place = "";
  int address = 0;
  int other = 0;
  int bit_index = 0;

  // The netlists name a flattened macro with one escaped identifier, so the
  // backslash and the closing space are dropped to match the RTL's path.
  function automatic string plain(input string path);
    string name;
    name = "";
    for (int k = 0; k < path.len(); k++)
      if (path[k] != "\\" && path[k] != " ")
        name = {name, path.substr(k, k)};
    return name;
  endfunction

  function automatic bit chosen(input string name);
    string wanted;
    if (kind == NONE)
      return 1'b0;
    wanted = {".", place, "."};
    for (int k = 0; k + wanted.len() <= name.len(); k++)
      if (name.substr(k, k + wanted.len() - 1) == wanted)
        return 1'b1;
    return 1'b0;
  endfunction

endpackage
