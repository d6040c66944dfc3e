library (ldpc_decoder_SS) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  type ("llr_data") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("apb_prdata") {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
  }
  cell ("ldpc_decoder") {
    area : 200 
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("rst_n") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : recovery_rising;
        rise_constraint(scalar) {
          values("10.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : removal_rising;
        rise_constraint(scalar) {
          values("10.0");
        }
      }
    }
    bus("llr_data") {
      bus_type : llr_data;
      direction : input;
      pin("llr_data[3]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("10.0");
          }
          fall_constraint(scalar) {
            values("10.0");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("10.0");
          }
          fall_constraint(scalar) {
            values("10.0");
          }
        }
      }
      pin("llr_data[2]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("10.0");
          }
          fall_constraint(scalar) {
            values("10.0");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("10.0");
          }
          fall_constraint(scalar) {
            values("10.0");
          }
        }
      }
      pin("llr_data[1]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("10.0");
          }
          fall_constraint(scalar) {
            values("10.0");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("10.0");
          }
        }
      }
      pin("llr_data[0]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("10.0");
          }
          fall_constraint(scalar) {
            values("10.0");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("10.0");
          }
          fall_constraint(scalar) {
            values("10.0");
          }
        }
      }
    }
    pin("apb_psel") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("10.0");
        }
        fall_constraint(scalar) {
          values("10.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("10.0");
        }
        fall_constraint(scalar) {
          values("10.0");
        }
      }
    }
    pin("pay_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("50.0");
        }
        rise_transition(scalar) {
          values("50.0");
        }
        cell_fall(scalar) {
          values("50.0");
        }
        fall_transition(scalar) {
          values("50.0");
        }
      }
    }
    bus("apb_prdata") {
      bus_type : apb_prdata;
      direction : output;
      pin("apb_prdata[2]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(scalar) {
            values("50.0");
          }
          rise_transition(scalar) {
            values("50.0");
          }
          cell_fall(scalar) {
            values("50.0");
          }
          fall_transition(scalar) {
            values("50.0");
          }
        }
      }
      pin("apb_prdata[1]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(scalar) {
            values("50.0");
          }
          rise_transition(scalar) {
            values("50.0");
          }
          cell_fall(scalar) {
            values("50.0");
          }
          fall_transition(scalar) {
            values("50.0");
          }
        }
      }
      pin("apb_prdata[0]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(scalar) {
            values("50.0");
          }
          rise_transition(scalar) {
            values("50.0");
          }
          cell_fall(scalar) {
            values("50.0");
          }
          fall_transition(scalar) {
            values("50.0");
          }
        }
      }
    }
  }
}
