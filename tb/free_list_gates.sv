// FREE LIST CLOCK GATE PROBE
// The list clock enables reach no port, so a probe is bound into every
// instance of the kit's clock gate cell and picks out the two list gates by
// its own instance path. That path holds the RTL names both in an RTL run
// and in the flattened copy of the unit that the mutant runs use.
package free_list_probe;

  int   list_gates [2];              // integer, vector
  logic list_enable [2];

  function automatic bit has_text(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

endpackage

module free_list_gate_probe (
  input logic enable
);

  int list = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    if (free_list_probe::has_text(path, "u_int_free.u_list_gate.u_icg.")) list = 0;
    if (free_list_probe::has_text(path, "u_vec_free.u_list_gate.u_icg.")) list = 1;
    if (list >= 0) free_list_probe::list_gates[list]++;
  end

  always @(enable or list)
    if (list >= 0) free_list_probe::list_enable[list] = enable;

endmodule

bind ICGx2_ASAP7_75t_L free_list_gate_probe u_list_probe (.enable(ENA));
