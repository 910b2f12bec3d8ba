/* A small block view in the form that the timer writes, for tests/view_budgets_test.sh */
library (small_ff) {
  time_unit : "1ps";
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,10");
    index_2("0,10");
  }
  cell ("small") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    bus("data") {
      bus_type : data;
      direction : input;
    pin("data[1]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("10.5,11",\
 "-2,3.25");
        }
        fall_constraint(template_1) {
 values("1,2",\
 "3,4");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("100,101",\
 "102,103");
        }
        fall_constraint(template_1) {
 values("100,101",\
 "102,103");
        }
      }
    }
    pin("data[0]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("5,5",\
 "5,5");
        }
        fall_constraint(template_1) {
 values("6,6",\
 "6,6");
        }
      }
    }
    }
    pin("flush") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("7,7",\
 "7,7");
        }
        fall_constraint(template_1) {
 values("8,8",\
 "8,8");
        }
      }
    }
    pin("stall") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_falling;
        rise_constraint(template_1) {
 values("1.5,1.5",\
 "1.5,1.5");
        }
        fall_constraint(template_1) {
 values("2.5,2.5",\
 "2.5,2.5");
        }
      }
    }
    pin("result") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("20,21",\
 "22,23");
        }
      }
    }
  }
}
