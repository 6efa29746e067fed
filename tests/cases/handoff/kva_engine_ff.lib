/* Timing view of kva_engine at ff, cut down to six ports, for the abstract check's own test */
library (kva_engine_ff) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,80");
    index_2("1,46");
  }
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("kva_engine") {
    area : 139075.38;
    is_macro_cell : true;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("axi_arvalid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("330,370",\
 "350,390");
        }
        cell_fall(template_1) {
 values("330,365",\
 "348,385");
        }
      }
    }
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("res_tvalid") {
      direction : output;
    }
    pin("rst_n") {
      direction : input;
    }
    bus("scan_in") {
      bus_type : scan_in;
      direction : input;
      pin("scan_in[1]") {
        direction : input;
      }
      pin("scan_in[0]") {
        direction : input;
      }
    }
  }

}
