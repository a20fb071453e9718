/* Test input of flow/verden_sca/budget_view.tcl, written directly in the form
   of write_timing_model's Liberty: one budgeted input, one scan input, one
   budgeted output, one output outside the budgets. */
library (sca_slice_slow) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000");
  }
  cell ("sca_slice") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("reg_req") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("229.04762");
        }
        fall_constraint(scalar) {
          values("262.65070");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-187.88399");
        }
        fall_constraint(scalar) {
          values("260.00000");
        }
      }
    }
    bus("scan_in") {
      pin("scan_in[0]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("100.00000");
          }
          fall_constraint(scalar) {
            values("120.00000");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-300.00000");
          }
          fall_constraint(scalar) {
            values("-300.00000");
          }
        }
      }
    }
    pin("reg_ack") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000");
          values("400.00000,1000.00000");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000");
          values("20.00000,40.00000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000");
          values("380.00000,390.00000");
        }
        fall_transition(template_1) {
          index_1("1.44000,  2.88000");
          values("15.00000,30.00000");
        }
      }
    }
    pin("scan_out[0]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000");
          values("400.00000,410.00000");
        }
      }
    }
  }
}
