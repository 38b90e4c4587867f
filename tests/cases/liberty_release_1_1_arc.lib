/* Excerpt of the SS timing model of release 1.1 (commit 98b8f1d), cut
   to one combinational arc between two ports, s_axi_awvalid to
   s_axi_wready, as the bad input of make check-liberty-arcs. */
library (xei) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  define (ways_through, pin, string);
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);
  lu_table_template(template_36) {
    variable_1 : total_output_net_capacitance;
    index_1("0.2138,2.88,5.76,11.52,23.04,46.08,92.16,184.32");
  }
  lu_table_template(template_38) {
    variable_1 : total_output_net_capacitance;
    index_1("0.2138,2.88,11.52,23.04,46.08,92.16,184.32");
  }
  lu_table_template(template_41) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10,20,40,80,160,319.635");
    index_2("0.2138,5.76,11.52,23.04,92.16,184.32");
  }
  lu_table_template(template_42) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10,20,40,80,160,319.635");
    index_2("0.2138,5.76,11.52,23.04,46.08,92.16,184.32");
  }
  cell ("xei") {
    is_macro_cell : true;
    timing_model_type : extracted;
    pin("s_axi_awvalid") {
      direction : input;
      ways_through : "2 60.55560";
      capacitance : 1.3551;
      rise_capacitance : 1.353883;
      rise_capacitance_range (1.092805, 1.353883);
      fall_capacitance : 1.355103;
      fall_capacitance_range (1.074006, 1.355103);
      max_transition : 319.63498;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_25) {
 values("89.55,88.4,87.26,85.08,82.1,78.24,73.68,69.51",\
 "91.04,89.89,88.75,86.57,83.59,79.73,75.17,71",\
 "92.54,91.39,90.25,88.07,85.09,81.23,76.67,72.5",\
 "95.65,94.51,93.36,91.19,88.2,84.35,79.79,75.61",\
 "100.86,99.71,98.57,96.39,93.41,89.55,84.99,80.82",\
 "107.75,106.6,105.46,103.28,100.29,96.44,91.88,87.71",\
 "116.95,115.81,114.66,112.49,109.5,105.65,101.09,96.91",\
 "128.43,127.28,126.14,123.96,120.98,117.12,112.56,108.39");
        }
        fall_constraint(template_25) {
 values("105.92,104.74,103.55,100.86,96.46,89.85,79.48,64",\
 "107.41,106.23,105.03,102.35,97.95,91.33,80.97,65.49",\
 "108.91,107.73,106.54,103.85,99.45,92.84,82.47,67",\
 "112.03,110.84,109.65,106.96,102.56,95.95,85.59,70.11",\
 "117.23,116.05,114.86,112.17,107.77,101.16,90.79,75.31",\
 "124.12,122.94,121.74,119.05,114.66,108.04,97.68,82.2",\
 "133.33,132.14,130.95,128.26,123.86,117.25,106.89,91.41",\
 "144.8,143.62,142.43,139.74,135.34,128.73,118.36,102.89");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_25) {
 values("383.14,384.4,385.66,388.05,391.37,395.68,400.83,405.67",\
 "381.8,383.06,384.32,386.7,390.02,394.34,399.49,404.32",\
 "380.44,381.7,382.96,385.35,388.67,392.98,398.13,402.97",\
 "377.61,378.87,380.13,382.52,385.84,390.15,395.3,400.14",\
 "372.88,374.14,375.4,377.78,381.1,385.42,390.57,395.41",\
 "366.63,367.89,369.15,371.54,374.86,379.17,384.32,389.16",\
 "358.28,359.54,360.8,363.18,366.5,370.82,375.97,380.81",\
 "347.87,349.13,350.39,352.78,356.1,360.41,365.56,370.4");
        }
        fall_constraint(template_25) {
 values("322.75,324.05,325.37,328.34,333.22,340.57,352.1,369.44",\
 "321.4,322.7,324.02,326.99,331.87,339.22,350.75,368.09",\
 "320.04,321.35,322.67,325.64,330.52,337.87,349.4,366.73",\
 "317.21,318.52,319.84,322.81,327.69,335.04,346.57,363.9",\
 "312.48,313.79,315.1,318.08,322.96,330.31,341.84,359.17",\
 "306.23,307.54,308.86,311.83,316.71,324.06,335.59,352.92",\
 "297.88,299.19,300.51,303.48,308.36,315.71,327.24,344.57",\
 "287.47,288.78,290.1,293.07,297.95,305.3,316.83,334.16");
        }
      }
    }
    pin("s_axi_wready") {
      direction : output;
      same_signal : "=s_axi_awready";
      ways_through : "2 69.37100";
      capacitance : 0.2138;
      rise_capacitance : 0.213811;
      rise_capacitance_range (0.213811, 0.213811);
      fall_capacitance : 0.213811;
      fall_capacitance_range (0.213811, 0.213811);
      max_transition : 320.00000;
      max_capacitance : 184.32001;
      timing() {
        related_pin : "s_axi_awvalid";
        timing_sense : positive_unate;
        timing_type : combinational;
        sdf_cond : "1'b1";
        cell_rise(template_41) {
 values("79.13,88.62,97.17,113.01,205.57,328.43",\
 "81.52,91.01,99.56,115.4,207.96,330.82",\
 "83.7,93.19,101.74,117.58,210.14,333",\
 "86.68,96.17,104.72,120.56,213.12,335.98",\
 "90.45,99.94,108.48,124.33,216.89,339.75",\
 "94.74,104.23,112.78,128.62,221.18,344.04",\
 "98.8,108.28,116.83,132.67,225.23,348.09");
        }
        rise_transition(template_36) {
 values("10.18,17.38,25.8,43.02,78.68,151.43,297.88,592");
        }
        cell_fall(template_42) {
 values("70.34,79.15,86.62,99.57,123.52,170.33,263.62",\
 "72.83,81.64,89.11,102.06,126.01,172.82,266.11",\
 "75.6,84.4,91.87,104.83,128.78,175.59,268.88",\
 "80.04,88.85,96.31,109.27,133.22,180.03,273.32",\
 "86.67,95.48,102.95,115.91,139.86,186.67,279.95",\
 "96.97,105.78,113.25,126.2,150.15,196.96,290.25",\
 "112.11,120.91,128.38,141.34,165.29,212.1,305.39");
        }
        fall_transition(template_38) {
 values("11.95,17.08,35.85,61.33,113.86,220.85,436.71");
        }
      }
    }
  }
}
