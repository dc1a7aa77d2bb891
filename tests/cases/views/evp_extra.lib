/* m_axis_tready turned into an output, and a pin that the netlist lacks */
library (evp_slow) {
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  type ("adc_data") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("m_axis_tdata") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("evp") {
    area : 1200.0;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 0.03;
    }
    pin("adc_strobe") {
      direction : input;
      capacitance : 0.006;
    }
    pin("m_axis_tready") {
      direction : output;
      capacitance : 0.006;
    }
    pin("m_axis_tvalid") {
      direction : output;
      max_capacitance : 0.3;
    }
    pin("spare_out") {
      direction : output;
      max_capacitance : 0.3;
    }
    bus("adc_data") {
      bus_type : adc_data;
      direction : input;
      capacitance : 0.006;
    }
    bus("m_axis_tdata") {
      bus_type : m_axis_tdata;
      direction : output;
      max_capacitance : 0.3;
    }
  }
}
