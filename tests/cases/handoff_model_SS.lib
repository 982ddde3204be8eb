library (shinyanga_ddp_SS) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";

  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,20");
    index_2("0,20");
  }
  lu_table_template(output) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20");
    index_2("2,12");
  }
  type (data_in) {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }

  cell ("shinyanga_ddp") {
    area : 100.0;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 10.0;
    }
    bus("data_in") {
      bus_type : data_in;
      direction : input;
    pin("data_in[0]") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
 values("-21.5,-18.0",\
 "-20.0,-16.5");
        }
        fall_constraint(constraint) {
 values("10.2,12.0",\
 "11.0,13.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint) {
 values("95.0,93.0",\
 "96.0,94.0");
        }
        fall_constraint(constraint) {
 values("97.1,95.0",\
 "98.0,96.0");
        }
      }
    }
    }
    pin("data_out[0]") {
      direction : output;
      capacitance : 2.0;
      rise_capacitance_range (1.9, 2.0);
      fall_capacitance_range (1.9, 2.0);
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(output) {
 values("300,340",\
 "310,350");
        }
        cell_fall(output) {
 values("290,320",\
 "300,330");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(output) {
 values("280,310",\
 "290,320");
        }
        cell_fall(output) {
 values("270,300",\
 "280,310");
        }
      }
    }
  }
}
