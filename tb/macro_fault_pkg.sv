// Bit error injection for the macro models
package macro_fault_pkg;

  // Hierarchical name of the faulty macro, relative to the design (for example "u_slice2.u_bank5.u_macro")
  string fault_instance = "";
  int fault_bit = 0;
  int fault_serial = 0;

  // The models compare the serial on every clock and test their own name only when it has moved
  function automatic void set_fault(string name, int bit_index);
    fault_instance = name;
    fault_bit = bit_index;
    fault_serial++;
  endfunction

  // A flat netlist escapes hierarchical names (a backslash ahead, a space behind) and may prefix
  // them, so each level of the fault's name must end the matching level of the path
  function automatic bit is_faulty(string path);
    string clean;
    int here;
    int there;
    if (fault_instance.len() == 0)
      return 0;

    clean = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ")
        clean = {clean, path.substr(i, i)};

    here = clean.len() - 1;
    there = fault_instance.len() - 1;
    while (there >= 0) begin
      while (there >= 0 && fault_instance[there] != ".") begin
        if (here < 0 || clean[here] != fault_instance[there])
          return 0;
        here = here - 1;
        there = there - 1;
      end
      while (here >= 0 && clean[here] != ".")
        here = here - 1;
      if (there >= 0) begin
        if (here < 0)
          return 0;
        here = here - 1;
        there = there - 1;
      end
    end
    return 1;
  endfunction

endpackage
