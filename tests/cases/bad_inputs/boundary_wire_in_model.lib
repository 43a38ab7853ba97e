/* Release 2.0's slow model at 875 MHz (make handoff, sha256 42bccc23...),
   cut to the header, the pin rd_tuser[12] and its template by
     { sed -n '2,31p;766,771p;6752,6772p' nvme_qex_SS.lib; echo '    }';
       sed -n '19415,19471p' nvme_qex_SS.lib; printf '  }\n}\n'; }
   The pin reaches its only load over 82 um of wire (14.1 fF) with no
   buffer beside it. The model reads hold at the falling edge 2.31 ps
   lower than flat timing with the SDC's driver does. The CSV beside it is
     grep -E '^kind|^(setup|hold),rd_tuser\[12\],' flat_SS.csv
   of make handoff-check-liberty-SS on the same layout. */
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
  lu_table_template(template_132) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.379");
    index_2("0,5,10,20,40,80,160,286.198");
  }
  cell ("nvme_qex") {
    area : 15822.937;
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
      capacitance : 2.6474;
      rise_capacitance : 2.644693;
      rise_capacitance_range (2.112523, 2.644693);
      fall_capacitance : 2.647403;
      fall_capacitance_range (2.077493, 2.647403);
      max_transition : 319.37863;
    }
    pin("rd_tuser[12]") {
      direction : input;
      capacitance : 15.2153;
      rise_capacitance : 15.215329;
      rise_capacitance_range (14.913098, 15.215329);
      fall_capacitance : 15.215110;
      fall_capacitance_range (14.904763, 15.215110);
      max_transition : 286.19781;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_132) {
 values("203.4,201.64,200.01,197.05,191.12,182.01,167.17,148.64",\
 "205.01,203.25,201.63,198.66,192.73,183.62,168.78,150.25",\
 "206.6,204.84,203.22,200.25,194.32,185.21,170.37,151.84",\
 "209.48,207.72,206.09,203.13,197.2,188.08,173.25,154.71",\
 "214.04,212.28,210.66,207.69,201.76,192.65,177.81,159.28",\
 "220.05,218.29,216.67,213.7,207.77,198.66,183.82,165.29",\
 "227.94,226.18,224.56,221.59,215.66,206.55,191.71,173.18",\
 "237.52,235.76,234.13,231.17,225.24,216.13,201.29,182.76");
        }
        fall_constraint(template_132) {
 values("215.84,214.03,212.32,209.15,202.8,193.12,177.63,158.93",\
 "217.45,215.64,213.93,210.76,204.41,194.73,179.24,160.54",\
 "219.04,217.23,215.52,212.35,206,196.32,180.83,162.13",\
 "221.91,220.1,218.4,215.23,208.87,199.2,183.7,165.01",\
 "226.48,224.67,222.97,219.79,213.44,203.77,188.27,169.58",\
 "232.49,230.68,228.97,225.8,219.45,209.78,194.28,175.58",\
 "240.38,238.57,236.86,233.69,227.34,217.67,202.17,183.47",\
 "249.95,248.14,246.44,243.27,236.92,227.24,211.75,193.05");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_132) {
 values("-138.85,-136.91,-135.2,-131.93,-125.39,-115.49,-99.25,-78.85",\
 "-140.31,-138.36,-136.66,-133.39,-126.85,-116.94,-100.71,-80.31",\
 "-141.75,-139.81,-138.1,-134.83,-128.29,-118.38,-102.15,-81.75",\
 "-144.36,-142.42,-140.71,-137.44,-130.9,-121,-104.76,-84.36",\
 "-148.51,-146.56,-144.86,-141.59,-135.05,-125.14,-108.91,-88.51",\
 "-153.96,-152.02,-150.31,-147.04,-140.5,-130.59,-114.36,-93.96",\
 "-161.13,-159.19,-157.48,-154.21,-147.67,-137.77,-121.53,-101.13",\
 "-169.86,-167.91,-166.2,-162.94,-156.4,-146.49,-130.25,-109.85");
        }
        fall_constraint(template_132) {
 values("-145.58,-143.57,-141.75,-138.22,-131.16,-120.51,-103.31,-82.36",\
 "-147.03,-145.03,-143.21,-139.68,-132.62,-121.97,-104.77,-83.82",\
 "-148.48,-146.47,-144.65,-141.12,-134.06,-123.41,-106.21,-85.26",\
 "-151.09,-149.08,-147.26,-143.73,-136.67,-126.03,-108.82,-87.87",\
 "-155.23,-153.23,-151.41,-147.88,-140.82,-130.17,-112.97,-92.02",\
 "-160.69,-158.68,-156.86,-153.33,-146.27,-135.62,-118.42,-97.47",\
 "-167.86,-165.85,-164.03,-160.5,-153.44,-142.8,-125.59,-104.64",\
 "-176.58,-174.57,-172.75,-169.23,-162.17,-151.52,-134.31,-113.37");
        }
      }
    }
  }
}
