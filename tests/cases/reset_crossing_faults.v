// ===========================================================================
// reset_crossing_faults.v  Small netlist with known reset crossings
// ===========================================================================

module pfe (clk, axi_clk, rd_clk, rst_n, axi_rst_n, rd_rst_n, scan_en, test_mode, scan_in, data_in, data_out);
  input clk;
  input axi_clk;
  input rd_clk;
  input rst_n;
  input axi_rst_n;
  input rd_rst_n;
  input scan_en;
  input test_mode;
  input scan_in;
  input [1:0] data_in;
  output [1:0] data_out;
  wire one;
  wire zero;
  wire core_stage;
  wire core_released;
  wire core_rst_n;
  wire axi_stage;
  wire axi_released;
  wire axi_core_rst_n;
  wire clear_first;
  wire settings_clear_n;
  wire write_held;
  wire setting_next;
  wire setting;
  wire setting_sample;
  wire core_event;
  wire count_clk;
  wire count;
  wire count_next;
  wire \count_read[0] ;
  wire \count_read[1] ;
  wire axi_shadow;
  wire axi_reader;
  wire bypass_data;
  wire core_pipe;
  wire read_sample;
  wire core_data_next;
  wire core_data;
  wire core_reader;
  wire spare_00_tie_net_0;

  // ties
  sg13g2_tiehi u_tie_one (.L_HI(one));
  sg13g2_tielo u_tie_zero (.L_LO(zero));

  // core reset synchronizer with its test-mode bypass
  sg13g2_sdfrbpq_1 \u_core_reset.release_stages[0]$_DFF_PN0_  (.CLK(clk), .D(one), .RESET_B(rst_n), .SCD(scan_in),
    .SCE(scan_en), .Q(core_stage));
  sg13g2_sdfrbpq_1 \u_core_reset.release_stages[1]$_DFF_PN0_  (.CLK(clk), .D(core_stage), .RESET_B(rst_n),
    .SCD(core_stage), .SCE(scan_en), .Q(core_released));
  sg13g2_mux2_1 \u_core_reset.u_bypass  (.A0(core_released), .A1(rst_n), .S(test_mode), .X(core_rst_n));

  // AXI reset synchronizer and the synchronized clear
  sg13g2_sdfrbpq_1 \u_axi_reset.release_stages[0]$_DFF_PN0_  (.CLK(axi_clk), .D(one), .RESET_B(axi_rst_n),
    .SCD(scan_in), .SCE(scan_en), .Q(axi_stage));
  sg13g2_sdfrbpq_1 \u_axi_reset.release_stages[1]$_DFF_PN0_  (.CLK(axi_clk), .D(axi_stage), .RESET_B(axi_rst_n),
    .SCD(axi_stage), .SCE(scan_en), .Q(axi_released));
  sg13g2_mux2_1 \u_axi_reset.u_bypass  (.A0(axi_released), .A1(axi_rst_n), .S(test_mode), .X(axi_core_rst_n));
  sg13g2_sdfrbpq_1 \u_clear_sync.first_stage$_DFF_P_  (.CLK(axi_clk), .D(axi_rst_n), .RESET_B(one), .SCD(scan_in),
    .SCE(scan_en), .Q(clear_first));
  sg13g2_sdfrbpq_1 \u_clear_sync.second_stage$_DFF_P_  (.CLK(axi_clk), .D(clear_first), .RESET_B(one),
    .SCD(clear_first), .SCE(scan_en), .Q(settings_clear_n));

  // unlisted crossing: the AXI reset clears write_held, a clk register reads setting
  sg13g2_sdfrbpq_1 \write_held$_DFF_PN0_  (.CLK(axi_clk), .D(data_in[0]), .RESET_B(axi_core_rst_n), .SCD(scan_in),
    .SCE(scan_en), .Q(write_held));
  sg13g2_and2_1 u_setting_and (.A(settings_clear_n), .B(write_held), .X(setting_next));
  sg13g2_sdfrbpq_1 \setting$_DFF_P_  (.CLK(axi_clk), .D(setting_next), .RESET_B(one), .SCD(write_held),
    .SCE(scan_en), .Q(setting));
  sg13g2_sdfrbpq_1 \setting_sample$_DFF_P_  (.CLK(clk), .D(setting), .RESET_B(one), .SCD(setting), .SCE(scan_en),
    .Q(setting_sample));

  // listed crossing: the core reset clears core_event, an axi_clk register reads count
  sg13g2_sdfrbpq_1 \core_event$_DFF_PN0_  (.CLK(clk), .D(data_in[1]), .RESET_B(core_rst_n), .SCD(setting_sample),
    .SCE(scan_en), .Q(core_event));
  sg13g2_slgcp_1 u_count_gate (.GATE(core_event), .SCE(scan_en), .CLK(clk), .GCLK(count_clk));
  sg13g2_inv_1 u_count_inv (.A(count), .Y(count_next));
  sg13g2_sdfrbpq_1 \count$_DFF_P_  (.CLK(count_clk), .D(count_next), .RESET_B(one), .SCD(core_event),
    .SCE(scan_en), .Q(count));
  sg13g2_sdfrbpq_1 \count_read[0]$_DFF_P_  (.CLK(axi_clk), .D(count), .RESET_B(one), .SCD(count), .SCE(scan_en),
    .Q(\count_read[0] ));
  sg13g2_sdfrbpq_1 \count_read[1]$_DFF_P_  (.CLK(axi_clk), .D(count_next), .RESET_B(one), .SCD(count),
    .SCE(scan_en), .Q(\count_read[1] ));

  // no crossing: a scan data input is held off by scan_en
  sg13g2_sdfrbpq_1 \axi_shadow$_DFF_P_  (.CLK(axi_clk), .D(data_in[0]), .RESET_B(one), .SCD(core_event),
    .SCE(scan_en), .Q(axi_shadow));
  sg13g2_sdfrbpq_1 \axi_reader$_DFF_P_  (.CLK(axi_clk), .D(axi_shadow), .RESET_B(one), .SCD(axi_shadow),
    .SCE(scan_en), .Q(axi_reader));

  // no crossing: a test-mode bypass is held on its functional input
  sg13g2_mux2_1 u_test_bypass (.A0(data_in[1]), .A1(write_held), .S(test_mode), .X(bypass_data));
  sg13g2_sdfrbpq_1 \core_pipe$_DFF_P_  (.CLK(clk), .D(bypass_data), .RESET_B(one), .SCD(bypass_data),
    .SCE(scan_en), .Q(core_pipe));
  sg13g2_sdfrbpq_1 \read_sample$_DFF_P_  (.CLK(rd_clk), .D(core_pipe), .RESET_B(one), .SCD(axi_shadow),
    .SCE(scan_en), .Q(read_sample));

  // no crossing: data without reset read in its own clock domain
  sg13g2_xor2_1 u_core_data_xor (.A(core_event), .B(data_in[1]), .X(core_data_next));
  sg13g2_sdfrbpq_1 \core_data$_DFF_P_  (.CLK(clk), .D(core_data_next), .RESET_B(one), .SCD(core_pipe),
    .SCE(scan_en), .Q(core_data));
  sg13g2_sdfrbpq_1 \core_reader$_DFF_P_  (.CLK(clk), .D(core_data), .RESET_B(one), .SCD(core_data),
    .SCE(scan_en), .Q(core_reader));

  // spare register fed by write_held, with its clock and reset tied
  sg13g2_tielo spare_00_tie_0 (.L_LO(spare_00_tie_net_0));
  sg13g2_sdfrbpq_1 spare_00_sdfrbpq_0 (.CLK(spare_00_tie_net_0), .RESET_B(spare_00_tie_net_0), .D(write_held),
    .SCD(spare_00_tie_net_0), .SCE(spare_00_tie_net_0));

  assign data_out[0] = \count_read[0] ;
  assign data_out[1] = read_sample;
endmodule
