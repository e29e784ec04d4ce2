/* written by write_views.py */
library (eider_xbar_SS) {
  comment : "";
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1v";
  library_features(report_delay_calculation);

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("2.88000,  5.76000,  11.52000");
  }
  type ("tx_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("eider_xbar") {
    area : 80733.542 
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.6347;
    }
    pin("rst_n") {
      direction : input;
      capacitance : 1.1020;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("412.50000");
        }
        fall_constraint(scalar) {
          values("414.50000");
        }
      }
    }
    bus("tx_data") {
      bus_type : tx_data;
      direction : output;
    pin("tx_data[0]") {
      direction : output;
      capacitance : 0.1204;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("2.88000,  5.76000,  11.52000");
          values("590.20000,596.10200,607.90600");
        }
        rise_transition(template_1) {
          index_1("2.88000,  5.76000,  11.52000");
          values("18.50000,18.68500,19.05500");
        }
        cell_fall(template_1) {
          index_1("2.88000,  5.76000,  11.52000");
          values("610.20000,616.30200,628.50600");
        }
        fall_transition(template_1) {
          index_1("2.88000,  5.76000,  11.52000");
          values("20.50000,20.70500,21.11500");
        }
      }
    }
    pin("tx_data[1]") {
      direction : output;
      capacitance : 0.1188;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("2.88000,  5.76000,  11.52000");
          values("587.90000,593.77900,605.53700");
        }
        rise_transition(template_1) {
          index_1("2.88000,  5.76000,  11.52000");
          values("18.50000,18.68500,19.05500");
        }
        cell_fall(template_1) {
          index_1("2.88000,  5.76000,  11.52000");
          values("607.90000,613.97900,626.13700");
        }
        fall_transition(template_1) {
          index_1("2.88000,  5.76000,  11.52000");
          values("20.50000,20.70500,21.11500");
        }
      }
    }
    }
    pin("tx_valid[0]") {
      direction : output;
      capacitance : 0.1352;
      timing() {
        related_pin : "rst_n";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise(template_1) {
          index_1("2.88000,  5.76000,  11.52000");
          values("385.70000,389.55700,397.27100");
        }
        rise_transition(template_1) {
          index_1("2.88000,  5.76000,  11.52000");
          values("18.50000,18.68500,19.05500");
        }
        cell_fall(template_1) {
          index_1("2.88000,  5.76000,  11.52000");
          values("405.70000,409.75700,417.87100");
        }
        fall_transition(template_1) {
          index_1("2.88000,  5.76000,  11.52000");
          values("20.50000,20.70500,21.11500");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("2.88000,  5.76000,  11.52000");
          values("579.10000,584.89100,596.47300");
        }
        rise_transition(template_1) {
          index_1("2.88000,  5.76000,  11.52000");
          values("18.50000,18.68500,19.05500");
        }
        cell_fall(template_1) {
          index_1("2.88000,  5.76000,  11.52000");
          values("599.10000,605.09100,617.07300");
        }
        fall_transition(template_1) {
          index_1("2.88000,  5.76000,  11.52000");
          values("20.50000,20.70500,21.11500");
        }
      }
    }
  }
}
