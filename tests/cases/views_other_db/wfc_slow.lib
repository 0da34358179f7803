/* excerpt made by tests/cases/views_other_db/make_case.py */
library (wfc_slow) {
  comment : "written by flow/views_corner.tcl from 6_final.odb sha256 30c6111156485b1aeabc268c33227dc5a9a30d1a5bacb78b73632043c067c778";
  delay_model                    : table_lookup;
  simulation                     : false;
  capacitive_load_unit (1,pF);
  leakage_power_unit             : 1pW;
  current_unit                   : "1uA";
  pulling_resistance_unit        : "1kohm";
  time_unit                      : "1ns";
  voltage_unit                   : "1v";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1.0;


  nom_process                    : 1.0;
  nom_temperature                : 125.0;
  nom_voltage                    : 1.08;

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
  }
  cell ("wfc") {
    pin("aclk") {
      direction : input;
      clock : true;
      capacitance : 0.0099;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("2.28317");
        }
        cell_fall(scalar) {
          values("2.30039");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("2.49848");
        }
        cell_fall(scalar) {
          values("2.45031");
        }
      }
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0201;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("2.16491");
        }
        cell_fall(scalar) {
          values("2.14269");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("2.85338");
        }
        cell_fall(scalar) {
          values("2.81157");
        }
      }
    }
    pin("evt_start") {
      direction : input;
      capacitance : 0.0194;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("1.82929");
        }
        fall_constraint(scalar) {
          values("1.91468");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("1.68174");
        }
        fall_constraint(scalar) {
          values("1.81407");
        }
      }
    }
    pin("s_axil_awready") {
      direction : output;
      capacitance : 0.0093;
      timing() {
        related_pin : "aclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("3.60110,3.71529,3.78286,3.89434,4.08211,4.39486,4.91577");
        }
        rise_transition(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("0.05160,0.16737,0.26113,0.42026,0.68831,1.14015,1.88172");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("3.49998,3.59964,3.65760,3.75299,3.91266,4.17870,4.62163");
        }
        fall_transition(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("0.04441,0.13844,0.21292,0.33935,0.55313,0.90938,1.50545");
        }
      }
    }
    pin("adc_data[102]") {
      direction : input;
      capacitance : 0.0026;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("1.07124");
        }
        fall_constraint(scalar) {
          values("1.12314");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.93196");
        }
        fall_constraint(scalar) {
          values("-0.95480");
        }
      }
    }
    pin("adc_data[0]") {
      direction : input;
      capacitance : 0.0027;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("1.45909");
        }
        fall_constraint(scalar) {
          values("1.44502");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-1.31316");
        }
        fall_constraint(scalar) {
          values("-1.26853");
        }
      }
    }
    pin("m_axis_wave_tdata[36]") {
      direction : output;
      capacitance : 0.0011;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("3.04192,3.14444,3.21267,3.32503,3.51296,3.82549,4.34695");
        }
        rise_transition(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("0.02545,0.16042,0.25720,0.41836,0.68686,1.13451,1.88165");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("3.03336,3.12415,3.18227,3.27791,3.43776,3.70370,4.14702");
        }
        fall_transition(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("0.02415,0.13109,0.20818,0.33623,0.55111,0.90839,1.50452");
        }
      }
    }
    pin("s_axil_awaddr[14]") {
      direction : input;
      capacitance : 0.0099;
      timing() {
        related_pin : "aclk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("1.03197");
        }
        fall_constraint(scalar) {
          values("0.74597");
        }
      }
      timing() {
        related_pin : "aclk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.82634");
        }
        fall_constraint(scalar) {
          values("-0.50573");
        }
      }
    }
    pin("s_axil_rdata[8]") {
      direction : output;
      capacitance : 0.0061;
      timing() {
        related_pin : "aclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("3.46984,3.58289,3.65047,3.76226,3.95008,4.26295,4.78399");
        }
        rise_transition(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("0.04989,0.16656,0.26063,0.42000,0.68815,1.14015,1.88169");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("3.38250,3.48142,3.53945,3.63491,3.79457,4.06061,4.50364");
        }
        fall_transition(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("0.04283,0.13784,0.21251,0.33906,0.55284,0.90934,1.50531");
        }
      }
    }
    pin("scan_in[0]") {
      direction : input;
      capacitance : 0.0096;
      timing() {
        related_pin : "aclk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.59236");
        }
        fall_constraint(scalar) {
          values("0.71292");
        }
      }
      timing() {
        related_pin : "aclk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.43855");
        }
        fall_constraint(scalar) {
          values("-0.52730");
        }
      }
    }
    pin("scan_out[0]") {
      direction : output;
      capacitance : 0.0015;
      timing() {
        related_pin : "aclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("4.72953,4.84943,4.91702,5.02691,5.21442,5.52658,6.04682");
        }
        rise_transition(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("0.06025,0.17145,0.26362,0.42155,0.68912,1.14016,1.88187");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("4.61800,4.72284,4.78101,4.87600,5.03444,5.30012,5.74287");
        }
        fall_transition(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("0.05229,0.14240,0.21543,0.34087,0.55427,0.91029,1.50581");
        }
      }
    }
  }
}
