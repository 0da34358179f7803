/* excerpt made by tests/cases/views_other_db/make_case.py */
library (wfc_slow) {
  comment : "written by flow/views_corner.tcl from 6_final.odb sha256 f692d5b6d41049555f8734eb939f358487f4651e2737e4abf36bab6dc7f805e5";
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
      capacitance : 0.0072;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("2.18941");
        }
        cell_fall(scalar) {
          values("2.19674");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("2.34450");
        }
        cell_fall(scalar) {
          values("2.32183");
        }
      }
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0191;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("1.93928");
        }
        cell_fall(scalar) {
          values("1.87830");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("2.41838");
        }
        cell_fall(scalar) {
          values("2.33288");
        }
      }
    }
    pin("evt_start") {
      direction : input;
      capacitance : 0.0051;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("1.12155");
        }
        fall_constraint(scalar) {
          values("1.27862");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("1.77872");
        }
        fall_constraint(scalar) {
          values("1.97917");
        }
      }
    }
    pin("s_axil_awready") {
      direction : output;
      capacitance : 0.0085;
      timing() {
        related_pin : "aclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("3.48565,3.58818,3.65641,3.76877,3.95670,4.26923,4.79069");
        }
        rise_transition(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("0.02548,0.16042,0.25720,0.41837,0.68687,1.13451,1.88165");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("3.39182,3.48260,3.54071,3.63635,3.79620,4.06214,4.50546");
        }
        fall_transition(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("0.02411,0.13109,0.20818,0.33623,0.55110,0.90839,1.50452");
        }
      }
    }
    pin("adc_data[102]") {
      direction : input;
      capacitance : 0.0032;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("1.51958");
        }
        fall_constraint(scalar) {
          values("1.59119");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-1.44081");
        }
        fall_constraint(scalar) {
          values("-1.48233");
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
          values("1.18222");
        }
        fall_constraint(scalar) {
          values("1.16836");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-1.10441");
        }
        fall_constraint(scalar) {
          values("-1.05933");
        }
      }
    }
    pin("m_axis_wave_tdata[36]") {
      direction : output;
      capacitance : 0.0010;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("2.86945,2.97306,3.04108,3.15363,3.34134,3.65412,4.17562");
        }
        rise_transition(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("0.03059,0.16119,0.25779,0.41846,0.68692,1.13562,1.88166");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("2.84636,2.93889,2.99700,3.09277,3.25241,3.51853,3.96178");
        }
        fall_transition(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("0.02769,0.13211,0.20882,0.33641,0.55124,0.90903,1.50455");
        }
      }
    }
    pin("s_axil_araddr[5]") {
      direction : input;
      capacitance : 0.0065;
      timing() {
        related_pin : "aclk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.68320");
        }
        fall_constraint(scalar) {
          values("0.87057");
        }
      }
      timing() {
        related_pin : "aclk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.52228");
        }
        fall_constraint(scalar) {
          values("-0.69140");
        }
      }
    }
    pin("s_axil_awaddr[14]") {
      direction : input;
      capacitance : 0.0127;
      timing() {
        related_pin : "aclk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.57496");
        }
        fall_constraint(scalar) {
          values("0.65126");
        }
      }
      timing() {
        related_pin : "aclk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.45356");
        }
        fall_constraint(scalar) {
          values("-0.51998");
        }
      }
    }
    pin("s_axil_rdata[16]") {
      direction : output;
      capacitance : 0.0075;
      timing() {
        related_pin : "aclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("3.38054,3.49460,3.56218,3.67369,3.86147,4.17423,4.69516");
        }
        rise_transition(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("0.05142,0.16728,0.26108,0.42023,0.68829,1.14015,1.88172");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("3.28779,3.38746,3.44542,3.54082,3.70048,3.96652,4.40945");
        }
        fall_transition(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("0.04445,0.13845,0.21293,0.33936,0.55313,0.90938,1.50545");
        }
      }
    }
    pin("s_axil_rdata[9]") {
      direction : output;
      capacitance : 0.0084;
      timing() {
        related_pin : "aclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("3.52015,3.63715,3.70473,3.81543,4.00307,4.31553,4.83611");
        }
        rise_transition(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("0.05586,0.16938,0.26236,0.42089,0.68871,1.14015,1.88180");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("3.40857,3.51073,3.56872,3.66391,3.82312,4.08902,4.53181");
        }
        fall_transition(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("0.04856,0.14037,0.21417,0.34014,0.55377,0.90976,1.50569");
        }
      }
    }
    pin("s_axil_rdata[8]") {
      direction : output;
      capacitance : 0.0114;
      timing() {
        related_pin : "aclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("3.31211,3.42458,3.49216,3.60410,3.79195,4.10487,4.62598");
        }
        rise_transition(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("0.04900,0.16615,0.26038,0.41987,0.68806,1.14015,1.88168");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("3.22655,3.32502,3.38309,3.47858,3.63824,3.90429,4.34738");
        }
        fall_transition(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("0.04186,0.13748,0.21226,0.33888,0.55267,0.90931,1.50522");
        }
      }
    }
    pin("scan_in[6]") {
      direction : input;
      capacitance : 0.0036;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.90510");
        }
        fall_constraint(scalar) {
          values("1.01869");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.82730");
        }
        fall_constraint(scalar) {
          values("-0.90767");
        }
      }
    }
    pin("scan_in[3]") {
      direction : input;
      capacitance : 0.0050;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("1.06203");
        }
        fall_constraint(scalar) {
          values("1.19760");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.98332");
        }
        fall_constraint(scalar) {
          values("-1.08647");
        }
      }
    }
    pin("scan_in[1]") {
      direction : input;
      capacitance : 0.0066;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.85845");
        }
        fall_constraint(scalar) {
          values("1.01692");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.77965");
        }
        fall_constraint(scalar) {
          values("-0.90552");
        }
      }
    }
    pin("scan_in[0]") {
      direction : input;
      capacitance : 0.0058;
      timing() {
        related_pin : "aclk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.39899");
        }
        fall_constraint(scalar) {
          values("0.50486");
        }
      }
      timing() {
        related_pin : "aclk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.31984");
        }
        fall_constraint(scalar) {
          values("-0.39311");
        }
      }
    }
    pin("scan_out[5]") {
      direction : output;
      capacitance : 0.0035;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("3.96677,4.09295,4.16056,4.26928,4.45642,4.76798,5.28769");
        }
        rise_transition(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("0.06904,0.17612,0.26644,0.42303,0.69006,1.14016,1.88215");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("3.78838,3.89908,3.95767,4.05220,4.20896,4.47414,4.91681");
        }
        fall_transition(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("0.06049,0.14686,0.21819,0.34247,0.55538,0.91147,1.50606");
        }
      }
    }
    pin("scan_out[0]") {
      direction : output;
      capacitance : 0.0014;
      timing() {
        related_pin : "aclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("4.07516,4.17897,4.24699,4.35952,4.54727,4.86004,5.38150");
        }
        rise_transition(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("0.03111,0.16129,0.25786,0.41846,0.68692,1.13601,1.88166");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("4.05921,4.15220,4.21035,4.30612,4.46574,4.73187,5.17515");
        }
        fall_transition(template_1) {
          index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
          values("0.02882,0.13252,0.20906,0.33656,0.55125,0.90910,1.50455");
        }
      }
    }
  }
}
