// Fault hook for the SRAM simulation models

package cdec_sram_fault_pkg;

  // A model whose instance path ends with this string reads all zeros
  string stuck_instance = "";

  // Instance path without escape characters and the spaces that end escaped names
  function automatic string plain(string path);
    string result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        result = {result, path.substr(i, i)};
      end
    end
    return result;
  endfunction

  // Names split at the dots, last name first
  function automatic void split_names(string path, ref string names[$]);
    int stop = path.len();
    names.delete();
    for (int i = path.len() - 1; i >= -1; i--) begin
      if (i < 0 || path[i] == ".") begin
        names.push_back(path.substr(i + 1, stop - 1));
        stop = i;
      end
    end
  endfunction

  // A netlist flattened for simulation may fold a level of hierarchy into an
  // escaped name and prefix it (u_color_ram becomes u_u_color_ram), so each
  // name of the hook matches the same name or one that ends in _NAME.
  function automatic bit same_name(string netlist_name, string hook_name);
    int start;
    if (netlist_name == hook_name) begin
      return 1'b1;
    end
    if (netlist_name.len() <= hook_name.len()) begin
      return 1'b0;
    end
    start = netlist_name.len() - hook_name.len() - 1;
    return netlist_name.substr(start, netlist_name.len() - 1) == {"_", hook_name};
  endfunction

  function automatic bit is_stuck(string path);
    string path_names[$];
    string hook_names[$];
    if (stuck_instance.len() == 0) begin
      return 1'b0;
    end
    split_names(plain(path), path_names);
    split_names(stuck_instance, hook_names);
    if (hook_names.size() > path_names.size()) begin
      return 1'b0;
    end
    foreach (hook_names[i]) begin
      if (!same_name(path_names[i], hook_names[i])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

endpackage
