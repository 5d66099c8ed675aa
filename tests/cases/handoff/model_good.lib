/* Two ports of the fast timing model of the base, for the model check's self-test */
library (paroquet_rx_fast) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  capacitive_load_unit (1,pF);
  leakage_power_unit : 1pW;
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : -40.0;
  nom_voltage : 1.32;

  voltage_map("VDD", 1.32);
  voltage_map("VSS", 0.00);
  lu_table_template(template_17) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.506033");
    index_2("0.027257,0.18,0.3");
  }
  lu_table_template(template_18) {
    variable_1 : total_output_net_capacitance;
    index_1("0.027257,0.039,0.0648,0.18,0.3");
  }
  lu_table_template(template_19) {
    variable_1 : total_output_net_capacitance;
    index_1("0.027257,0.039,0.0648,0.108,0.18,0.3");
  }
  lu_table_template(template_25) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.039157,0.0966,0.174,0.3294,0.6408,1.263,2.506033");
    index_2("0,0.0186,0.039149,0.0966,0.174,0.3294,0.6408,1.263,2.505507");
  }

  cell ("paroquet_rx") {
    area : 5613547.862;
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
    pin("s_axis_tvalid") {
      direction : input;
      capacitance : 0.0153;
      rise_capacitance : 0.015272;
      rise_capacitance_range (0.015272, 0.015272);
      fall_capacitance : 0.015229;
      fall_capacitance_range (0.015229, 0.015229);
      max_transition : 2.50551;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(template_25) {
 values("0.75681,0.751,0.74457,0.72682,0.71153,0.69096,0.66202,0.62159,0.56272",\
 "0.7644,0.75859,0.75217,0.73441,0.71912,0.69855,0.66961,0.62918,0.57031",\
 "0.77279,0.76698,0.76056,0.7428,0.72751,0.70694,0.678,0.63757,0.5787",\
 "0.79606,0.79024,0.78382,0.76607,0.75078,0.73021,0.70127,0.66083,0.60197",\
 "0.81711,0.8113,0.80488,0.78713,0.77183,0.75127,0.72232,0.68189,0.62303",\
 "0.84648,0.84067,0.83425,0.8165,0.80121,0.78064,0.7517,0.71126,0.6524",\
 "0.88827,0.88245,0.87603,0.85828,0.84299,0.82242,0.79348,0.75304,0.69418",\
 "0.94828,0.94247,0.93605,0.91829,0.903,0.88243,0.85349,0.81306,0.75419",\
 "1.03592,1.03011,1.02369,1.00594,0.99064,0.97008,0.94113,0.9007,0.84184");
        }
        fall_constraint(template_25) {
 values("0.76878,0.76309,0.75681,0.73949,0.72608,0.70839,0.68578,0.65715,0.62439",\
 "0.77637,0.77068,0.7644,0.74708,0.73367,0.71598,0.69337,0.66474,0.63198",\
 "0.78476,0.77908,0.77279,0.75547,0.74206,0.72437,0.70176,0.67313,0.64037",\
 "0.80803,0.80234,0.79606,0.77874,0.76533,0.74764,0.72503,0.6964,0.66364",\
 "0.82908,0.8234,0.81712,0.79979,0.78638,0.7687,0.74608,0.71745,0.68469",\
 "0.85845,0.85277,0.84649,0.82917,0.81575,0.79807,0.77546,0.74683,0.71407",\
 "0.90023,0.89455,0.88827,0.87095,0.85753,0.83985,0.81724,0.78861,0.75585",\
 "0.96025,0.95457,0.94828,0.93096,0.91755,0.89986,0.87725,0.84862,0.81586",\
 "1.04789,1.04221,1.03593,1.0186,1.00519,0.98751,0.96489,0.93626,0.9035");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_25) {
 values("-0.50728,-0.5009,-0.49384,-0.47435,-0.45758,-0.43508,-0.40346,-0.35937,-0.2953",\
 "-0.51415,-0.50777,-0.50071,-0.48122,-0.46445,-0.44194,-0.41033,-0.36624,-0.30217",\
 "-0.52174,-0.51536,-0.5083,-0.48881,-0.47204,-0.44954,-0.41792,-0.37383,-0.30976",\
 "-0.54279,-0.53641,-0.52935,-0.50986,-0.49309,-0.47059,-0.43897,-0.39488,-0.33081",\
 "-0.56184,-0.55546,-0.5484,-0.52891,-0.51214,-0.48964,-0.45802,-0.41393,-0.34986",\
 "-0.58842,-0.58203,-0.57498,-0.55549,-0.53872,-0.51621,-0.48459,-0.44051,-0.37643",\
 "-0.62622,-0.61983,-0.61278,-0.59329,-0.57652,-0.55401,-0.52239,-0.47831,-0.41424",\
 "-0.68052,-0.67413,-0.66708,-0.64759,-0.63082,-0.60831,-0.57669,-0.53261,-0.46853",\
 "-0.75981,-0.75343,-0.74638,-0.72688,-0.71012,-0.68761,-0.65599,-0.61191,-0.54783");
        }
        fall_constraint(template_25) {
 values("-0.51163,-0.50539,-0.4985,-0.4795,-0.46484,-0.44556,-0.421,-0.39006,-0.35495",\
 "-0.5185,-0.51226,-0.50537,-0.48636,-0.4717,-0.45243,-0.42787,-0.39692,-0.36181",\
 "-0.52609,-0.51985,-0.51296,-0.49396,-0.4793,-0.46002,-0.43546,-0.40451,-0.36941",\
 "-0.54714,-0.5409,-0.53401,-0.51501,-0.50035,-0.48107,-0.45651,-0.42556,-0.39046",\
 "-0.56619,-0.55995,-0.55306,-0.53406,-0.5194,-0.50012,-0.47556,-0.44461,-0.40951",\
 "-0.59276,-0.58653,-0.57963,-0.56063,-0.54597,-0.5267,-0.50214,-0.47119,-0.43608",\
 "-0.63056,-0.62433,-0.61744,-0.59843,-0.58377,-0.5645,-0.53994,-0.50899,-0.47388",\
 "-0.68486,-0.67863,-0.67174,-0.65273,-0.63807,-0.6188,-0.59424,-0.56329,-0.52818",\
 "-0.76416,-0.75792,-0.75103,-0.73203,-0.71737,-0.69809,-0.67353,-0.64259,-0.60748");
        }
      }
    }
    pin("m_axis_tvalid") {
      direction : output;
      capacitance : 0.0273;
      rise_capacitance : 0.027257;
      rise_capacitance_range (0.027257, 0.027257);
      fall_capacitance : 0.027257;
      fall_capacitance_range (0.027257, 0.027257);
      max_transition : 2.50740;
      max_capacitance : 0.30000;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_17) {
 values("1.6438,1.92245,2.14015",\
 "1.68118,1.95983,2.17754",\
 "1.70124,1.97989,2.19759",\
 "1.72914,2.00779,2.22549",\
 "1.76875,2.0474,2.2651",\
 "1.82548,2.10413,2.32184",\
 "1.90782,2.18647,2.40417");
        }
        rise_transition(template_18) {
 values("0.07664,0.10699,0.174,0.47528,0.78963");
        }
        cell_fall(template_17) {
 values("1.62031,1.85406,2.03618",\
 "1.6577,1.89144,2.07357",\
 "1.67775,1.9115,2.09362",\
 "1.70565,1.9394,2.12152",\
 "1.74526,1.97901,2.16113",\
 "1.802,2.03574,2.21787",\
 "1.88433,2.11807,2.3002");
        }
        fall_transition(template_19) {
 values("0.06346,0.08774,0.14227,0.23414,0.38803,0.64434");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_17) {
 values("1.64464,1.92329,2.141",\
 "1.68203,1.96068,2.17838",\
 "1.70209,1.98074,2.19844",\
 "1.72999,2.00864,2.22634",\
 "1.7696,2.04824,2.26595",\
 "1.82633,2.10498,2.32268",\
 "1.90866,2.18731,2.40501");
        }
        rise_transition(template_18) {
 values("0.07666,0.10701,0.17403,0.47531,0.78966");
        }
        cell_fall(template_17) {
 values("1.62132,1.85506,2.03719",\
 "1.65871,1.89245,2.07458",\
 "1.67876,1.9125,2.09463",\
 "1.70666,1.94041,2.12253",\
 "1.74627,1.98001,2.16214",\
 "1.80301,2.03675,2.21888",\
 "1.88534,2.11908,2.30121");
        }
        fall_transition(template_19) {
 values("0.06346,0.08774,0.14227,0.23414,0.38803,0.64434");
        }
      }
    }
  }
}
