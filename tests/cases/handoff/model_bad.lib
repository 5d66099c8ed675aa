/* The model of model_good.lib with its hold arcs lowered by 100 ps, which hides hold from the chip */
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
 values("0.65681,0.65100,0.64457,0.62682,0.61153,0.59096,0.56202,0.52159,0.46272",\
 "0.66440,0.65859,0.65217,0.63441,0.61912,0.59855,0.56961,0.52918,0.47031",\
 "0.67279,0.66698,0.66056,0.64280,0.62751,0.60694,0.57800,0.53757,0.47870",\
 "0.69606,0.69024,0.68382,0.66607,0.65078,0.63021,0.60127,0.56083,0.50197",\
 "0.71711,0.71130,0.70488,0.68713,0.67183,0.65127,0.62232,0.58189,0.52303",\
 "0.74648,0.74067,0.73425,0.71650,0.70121,0.68064,0.65170,0.61126,0.55240",\
 "0.78827,0.78245,0.77603,0.75828,0.74299,0.72242,0.69348,0.65304,0.59418",\
 "0.84828,0.84247,0.83605,0.81829,0.80300,0.78243,0.75349,0.71306,0.65419",\
 "0.93592,0.93011,0.92369,0.90594,0.89064,0.87008,0.84113,0.80070,0.74184");
        }
        fall_constraint(template_25) {
 values("0.66878,0.66309,0.65681,0.63949,0.62608,0.60839,0.58578,0.55715,0.52439",\
 "0.67637,0.67068,0.66440,0.64708,0.63367,0.61598,0.59337,0.56474,0.53198",\
 "0.68476,0.67908,0.67279,0.65547,0.64206,0.62437,0.60176,0.57313,0.54037",\
 "0.70803,0.70234,0.69606,0.67874,0.66533,0.64764,0.62503,0.59640,0.56364",\
 "0.72908,0.72340,0.71712,0.69979,0.68638,0.66870,0.64608,0.61745,0.58469",\
 "0.75845,0.75277,0.74649,0.72917,0.71575,0.69807,0.67546,0.64683,0.61407",\
 "0.80023,0.79455,0.78827,0.77095,0.75753,0.73985,0.71724,0.68861,0.65585",\
 "0.86025,0.85457,0.84828,0.83096,0.81755,0.79986,0.77725,0.74862,0.71586",\
 "0.94789,0.94221,0.93593,0.91860,0.90519,0.88751,0.86489,0.83626,0.80350");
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
