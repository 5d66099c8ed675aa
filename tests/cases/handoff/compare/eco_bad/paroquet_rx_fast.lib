/* Pins of the self-test block */
library (paroquet_rx_slow) {
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  type ("s_axis_tdata") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("m_axis_tdata") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("paroquet_rx") {
    area : 5000;
    pg_pin("VDD") {
      pg_type : primary_power;
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
    }
    pin("s_axis_tvalid") {
      direction : input;
    }
    pin("m_axis_tvalid") {
      direction : output;
    }
    pin("ahb_hsel") {
      direction : input;
    }
    pin("fabric_clk") {
      direction : input;
    }
    pin("core_clk") {
      direction : input;
    }
    pin("scan_in[0]") {
      direction : input;
    }
    pin("scan_out[0]") {
      direction : output;
    }
    bus("s_axis_tdata") {
      bus_type : s_axis_tdata;
      direction : input;
      pin("s_axis_tdata[1]") {
        direction : input;
      }
      pin("s_axis_tdata[0]") {
        direction : input;
      }
    }
    bus("m_axis_tdata") {
      bus_type : m_axis_tdata;
      direction : output;
      pin("m_axis_tdata[1]") {
        direction : output;
      }
      pin("m_axis_tdata[0]") {
        direction : output;
      }
    }
  }
}
