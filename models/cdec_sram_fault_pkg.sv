// Fault hook for the SRAM simulation models

package cdec_sram_fault_pkg;

  // A model whose instance path ends with this string reads all zeros
  string stuck_instance = "";

  function automatic bit is_stuck(string path);
    int start;
    if (stuck_instance.len() == 0 || stuck_instance.len() > path.len()) begin
      return 1'b0;
    end
    start = path.len() - stuck_instance.len();
    return path.substr(start, path.len() - 1) == stuck_instance;
  endfunction

endpackage
