/* The slow model of cq_valid and sq_valid as it reads with the clock port's
   driver counted into every arc: 3.58 ps early and 5.08 ps late. */
library (nvme_qex_SS) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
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
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,319.613");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,319.613");
  }
  lu_table_template(template_6) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.613");
    index_2("0,5,10,20,40,80,160,319.9");
  }
  lu_table_template(template_53) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.613");
    index_2("1.8337,5.76,46.08,92.16");
  }
  lu_table_template(template_54) {
    variable_1 : total_output_net_capacitance;
    index_1("1.8337,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_55) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.613");
    index_2("1.8337,2.88,5.76,11.52,46.08,92.16");
  }
  lu_table_template(template_56) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.613");
    index_2("1.8337,5.76,23.04,46.08,92.16");
  }
  type ("cq_data") {
    base_type : array;
    data_type : bit;
    bit_width : 128;
    bit_from : 127;
    bit_to : 0;
  }
  type ("fr_cid") {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
  }
  type ("fr_idx") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("rd_tdata") {
    base_type : array;
    data_type : bit;
    bit_width : 128;
    bit_from : 127;
    bit_to : 0;
  }
  type ("rd_tuser") {
    base_type : array;
    data_type : bit;
    bit_width : 21;
    bit_from : 20;
    bit_to : 0;
  }
  type ("s_axil_araddr") {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
  }
  type ("s_axil_awaddr") {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
  }
  type ("s_axil_bresp") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("s_axil_rdata") {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  type ("s_axil_rresp") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("s_axil_wdata") {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  type ("s_axil_wstrb") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
  }
  type ("scan_out") {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
  }
  type ("sq_data") {
    base_type : array;
    data_type : bit;
    bit_width : 512;
    bit_from : 511;
    bit_to : 0;
  }
  type ("wd_tdata") {
    base_type : array;
    data_type : bit;
    bit_width : 128;
    bit_from : 127;
    bit_to : 0;
  }
  type ("wd_tuser") {
    base_type : array;
    data_type : bit;
    bit_width : 21;
    bit_from : 20;
    bit_to : 0;
  }

  cell ("nvme_qex") {
    area : 16224.660;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.3774;
      rise_capacitance : 2.374654;
      rise_capacitance_range (1.842484, 2.374654);
      fall_capacitance : 2.377364;
      fall_capacitance_range (1.807454, 2.377364);
      max_transition : 319.61310;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("99.34,99.46,99.57,99.60,98.99,97.72,95.15,89.69");
        }
        fall_constraint(template_1) {
 values("111.11,111.31,111.51,112.03,113.60,116.19,120.66,128.78");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("1040.13");
        }
        fall_constraint(scalar) {
          values("1040.13");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("181.83,183.37,184.90,187.66,192.05,197.83,205.39,214.61");
        }
        cell_fall(template_2) {
 values("187.43,189.01,190.58,193.59,199.08,206.79,217.86,233.87");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("247.30,248.83,250.36,253.11,257.49,263.26,270.82,280.10");
        }
        cell_fall(template_2) {
 values("249.37,250.95,252.53,255.53,261.00,268.70,279.79,295.87");
        }
      }
    }
    pin("cq_valid") {
      direction : input;
      capacitance : 0.6697;
      rise_capacitance : 0.669703;
      rise_capacitance_range (0.533340, 0.669703);
      fall_capacitance : 0.668659;
      fall_capacitance_range (0.525476, 0.668659);
      max_transition : 319.89993;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_6) {
 values("103.18,101.85,100.52,97.74,91.89,83.38,72.50,58.54",\
 "104.79,103.47,102.14,99.36,93.51,84.99,74.11,60.15",\
 "106.40,105.07,103.74,100.96,95.11,86.59,75.71,61.75",\
 "109.29,107.96,106.63,103.85,98.00,89.48,78.60,64.64",\
 "113.89,112.56,111.23,108.45,102.60,94.09,83.20,69.25",\
 "119.94,118.62,117.29,114.51,108.66,100.14,89.26,75.30",\
 "127.90,126.57,125.24,122.46,116.61,108.09,97.21,83.25",\
 "137.64,136.32,134.99,132.21,126.36,117.84,106.96,93.00");
        }
        fall_constraint(template_6) {
 values("105.21,103.96,102.71,99.89,93.64,82.92,68.46,47.80",\
 "106.82,105.57,104.32,101.50,95.25,84.53,70.08,49.41",\
 "108.42,107.17,105.92,103.11,96.85,86.13,71.68,51.01",\
 "111.31,110.06,108.81,106.00,99.74,89.02,74.57,53.90",\
 "115.91,114.67,113.41,110.60,104.34,93.62,79.17,58.51",\
 "121.97,120.72,119.47,116.65,110.40,99.68,85.23,64.56",\
 "129.92,128.67,127.42,124.61,118.35,107.63,93.18,72.51",\
 "139.67,138.42,137.17,134.36,128.10,117.38,102.93,82.26");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_6) {
 values("44.46,45.93,47.40,50.47,56.92,66.34,78.39,93.84",\
 "43.00,44.47,45.94,49.01,55.46,64.88,76.93,92.38",\
 "41.55,43.02,44.48,47.56,54.01,63.43,75.48,90.93",\
 "38.92,40.39,41.86,44.93,51.39,60.81,72.85,88.30",\
 "34.75,36.22,37.68,40.76,47.21,56.63,68.68,84.13",\
 "29.26,30.72,32.19,35.26,41.72,51.14,63.18,78.64",\
 "22.08,23.54,25.01,28.08,34.54,43.96,56.00,71.45",\
 "13.32,14.78,16.25,19.32,25.78,35.20,47.24,62.69");
        }
        fall_constraint(template_6) {
 values("31.33,32.71,34.10,37.21,44.12,55.97,71.96,94.82",\
 "29.88,31.25,32.64,35.75,42.66,54.51,70.50,93.36",\
 "28.42,29.80,31.19,34.30,41.21,53.06,69.05,91.91",\
 "25.80,27.18,28.56,31.67,38.58,50.43,66.42,89.29",\
 "21.62,23.00,24.39,27.50,34.41,46.26,62.25,85.11",\
 "16.13,17.51,18.89,22.01,28.91,40.77,56.76,79.62",\
 "8.95,10.33,11.71,14.83,21.73,33.59,49.58,72.44",\
 "0.19,1.57,2.95,6.07,12.97,24.83,40.81,63.68");
        }
      }
    }
    pin("sq_valid") {
      direction : output;
      capacitance : 1.8337;
      rise_capacitance : 1.833673;
      rise_capacitance_range (1.833673, 1.833673);
      fall_capacitance : 1.833673;
      fall_capacitance_range (1.833673, 1.833673);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_53) {
 values("341.19,355.33,489.77,642.78",\
 "347.02,361.16,495.60,648.60",\
 "351.41,365.55,499.99,653.00",\
 "357.20,371.33,505.77,658.78",\
 "364.75,378.89,513.33,666.34",\
 "373.98,388.11,522.55,675.56");
        }
        rise_transition(template_54) {
 values("19.72,27.21,48.87,93.19,182.65,362.07,721.22");
        }
        cell_fall(template_55) {
 values("345.77,349.33,357.62,372.75,459.89,575.52",\
 "351.60,355.15,363.45,378.57,465.72,581.35",\
 "355.99,359.55,367.84,382.97,470.12,585.75",\
 "361.77,365.33,373.63,388.75,475.90,591.53",\
 "369.33,372.89,381.18,396.31,483.45,599.08",\
 "378.55,382.11,390.41,405.53,492.68,608.31");
        }
        fall_transition(template_54) {
 values("17.15,22.52,38.08,70.04,135.22,266.51,529.99");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_53) {
 values("446.05,460.20,594.61,747.62",\
 "451.87,466.02,600.43,753.43",\
 "456.25,470.40,604.81,757.82",\
 "462.02,476.17,610.58,763.58",\
 "469.59,483.74,618.15,771.16",\
 "478.88,493.02,627.44,780.44");
        }
        rise_transition(template_54) {
 values("19.91,27.35,48.92,93.23,182.67,362.07,721.22");
        }
        cell_fall(template_56) {
 values("462.86,474.70,518.96,576.88,692.51",\
 "468.67,480.52,524.77,582.70,698.33",\
 "473.05,484.90,529.16,587.08,702.71",\
 "478.82,490.67,534.92,592.85,708.48",\
 "486.39,498.24,542.50,600.42,716.05",\
 "495.68,507.53,551.78,609.71,725.33");
        }
        fall_transition(template_54) {
 values("17.28,22.61,38.11,70.07,135.23,266.51,530");
        }
      }
    }
  }
}
