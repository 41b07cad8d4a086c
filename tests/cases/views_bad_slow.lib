library (hpe_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  type ("res_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("hpe") {
    area : 180.0;
    pg_pin("VSS") {
      pg_type : primary_ground;
    }
    pin("cmd_ready") {
      direction : output;
    }
    pin("cmd_valid") {
      direction : input;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-190.42");
        }
      }
    }
    pin("core_clk") {
      direction : input;
      clock : true;
    }
    pin("ring_clk") {
      direction : input;
      clock : true;
    }
    bus("res_data") {
      bus_type : res_data;
      direction : output;
      pin("res_data[0]") {
        timing() {
          related_pin : "core_clk";
          timing_type : rising_edge;
          cell_rise(scalar) {
            values("301.5");
          }
        }
      }
    }
  }
}
