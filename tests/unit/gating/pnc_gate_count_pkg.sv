// Counts of every SRAM wrapper, shared by the counters and the report
package pnc_gate_count_pkg;

  string  names [$];
  longint accesses [$];
  longint edges [$];
  longint cycles [$];
  longint unknown [$];

  function automatic int add_macro(string path);
    names.push_back(path);
    accesses.push_back(0);
    edges.push_back(0);
    cycles.push_back(0);
    unknown.push_back(0);
    return names.size() - 1;
  endfunction

endpackage
