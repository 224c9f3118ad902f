// SRAM FAULT PROBES
// Bound into every SRAM macro for the bist_fault run of lamoni_tb. A probe reaches its macro's
// pins by the macro's module name, so it needs no instance path, and learns from its own path
// whether the bench named its macro: g_group[g] and g_engine[e] stay in the path in the RTL and
// in a flat netlist alike.
bind RM_IHPSG13_2P_512x32_c2_bm_bist sram_2p_fault u_fault ();
bind RM_IHPSG13_1P_64x64_c2_bm_bist sram_1p_fault u_fault ();

module sram_2p_fault;
  string path;
  bit    target = 0;

  function automatic bit path_has(string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  initial path = $sformatf("%m");

  // stuck read data bit 17
  always @(lamoni_tb.fault_change) begin
    target = (lamoni_tb.fault_group >= 0) && path_has($sformatf("g_group[%0d].", lamoni_tb.fault_group));
    if (target) begin
      lamoni_tb.fault_hits++;
      if (lamoni_tb.fault_buffer_value) force RM_IHPSG13_2P_512x32_c2_bm_bist.B_DOUT[17] = 1'b1;
      else force RM_IHPSG13_2P_512x32_c2_bm_bist.B_DOUT[17] = 1'b0;
    end else begin
      release RM_IHPSG13_2P_512x32_c2_bm_bist.B_DOUT[17];
    end
  end

  // length of the run at the pins
  always @(posedge RM_IHPSG13_2P_512x32_c2_bm_bist.B_BIST_CLK)
    if (target && RM_IHPSG13_2P_512x32_c2_bm_bist.B_BIST_EN === 1'b1) lamoni_tb.fault_enable_cycles++;
endmodule

module sram_1p_fault;
  string path;
  bit    target = 0;

  function automatic bit path_has(string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  initial path = $sformatf("%m");

  // stuck read data bit 40
  always @(lamoni_tb.fault_change) begin
    target = (lamoni_tb.fault_engine >= 0) && path_has($sformatf("g_engine[%0d].", lamoni_tb.fault_engine));
    if (target) begin
      lamoni_tb.fault_hits++;
      if (lamoni_tb.fault_table_value) force RM_IHPSG13_1P_64x64_c2_bm_bist.A_DOUT[40] = 1'b1;
      else force RM_IHPSG13_1P_64x64_c2_bm_bist.A_DOUT[40] = 1'b0;
    end else begin
      release RM_IHPSG13_1P_64x64_c2_bm_bist.A_DOUT[40];
    end
  end
endmodule
