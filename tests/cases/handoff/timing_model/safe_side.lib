library (archerfish_cpm_case) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  capacitive_load_unit (1,fF);
  lu_table_template(check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("0.5,11.5,46");
  }
  type (response) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell (archerfish_cpm) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.7;
    }
    pin("axi_clk") {
      direction : input;
      clock : true;
      capacitance : 2.5;
    }
    pin("est_valid") {
      direction : input;
      capacitance : 0.67;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check) {
          values("257.15,256.11",\
                 "263.32,262.28");
        }
        fall_constraint(check) {
          values("261.75,260.67",\
                 "267.92,266.84");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("-13.05,-12.3",\
                 "-19.04,-17.9");
        }
        fall_constraint(check) {
          values("-15.97,-14.78",\
                 "-21.56,-20.37");
        }
      }
    }
    pin("est_ready") {
      direction : output;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
          values("602.0,620.0,690.0",\
                 "612.0,630.0,700.0");
        }
        cell_fall(delay) {
          values("588.0,600.0,660.0",\
                 "598.0,610.0,670.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("640.0,660.0,730.0",\
                 "650.0,670.0,740.0");
        }
        cell_fall(delay) {
          values("620.0,632.0,692.0",\
                 "630.0,642.0,702.0");
        }
      }
    }
    pin("rpt_ready") {
      direction : input;
      capacitance : 1.51;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check) {
          values("296.15,295.09",\
                 "302.33,301.26");
        }
        fall_constraint(check) {
          values("295.54,294.47",\
                 "301.71,300.64");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("-166.71,-165.54",\
                 "-172.3,-171.14");
        }
        fall_constraint(check) {
          values("-199.38,-198.2",\
                 "-204.97,-203.79");
        }
      }
    }
    pin("rpt_valid") {
      direction : output;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
          values("516.0,541.0,619.0",\
                 "527.0,552.0,630.0");
        }
        cell_fall(delay) {
          values("513.0,523.0,594.0",\
                 "524.0,534.0,605.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("588.0,613.0,691.0",\
                 "599.0,624.0,702.0");
        }
        cell_fall(delay) {
          values("584.0,594.0,665.0",\
                 "595.0,605.0,676.0");
        }
      }
    }
    pin("axi_wvalid") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "axi_clk";
        timing_type : hold_rising;
        rise_constraint(check) {
          values("216.18,215.1",\
                 "222.35,221.27");
        }
        fall_constraint(check) {
          values("210.4,209.3",\
                 "216.57,215.47");
        }
      }
      timing() {
        related_pin : "axi_clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("-152.79,-151.6",\
                 "-158.38,-157.19");
        }
        fall_constraint(check) {
          values("-140.2,-139.0",\
                 "-145.79,-144.59");
        }
      }
    }
    bus("axi_bresp") {
      bus_type : response;
      direction : output;
      pin("axi_bresp[1]") {
        direction : output;
        capacitance : 0.5;
        timing() {
          related_pin : "axi_clk";
          timing_type : rising_edge;
          cell_rise(delay) {
            values("560.0,582.0,650.0",\
                   "570.0,592.0,660.0");
          }
          cell_fall(delay) {
            values("548.0,560.0,620.0",\
                   "558.0,570.0,630.0");
          }
        }
      }
      pin("axi_bresp[0]") {
        direction : output;
        capacitance : 0.5;
        timing() {
          related_pin : "axi_clk";
          timing_type : rising_edge;
          cell_rise(delay) {
            values("562.0,584.0,652.0",\
                   "572.0,594.0,662.0");
          }
          cell_fall(delay) {
            values("550.0,562.0,622.0",\
                   "560.0,572.0,632.0");
          }
        }
      }
    }
  }
}
