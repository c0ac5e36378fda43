/* Bad input for the Liberty budget table, made by hand: the payload
   output's pin capacitance is 95 fF, so with the constraints' 4 fF its load
   is 99 fF, beyond the table's last load of 92.16 fF. The check must fail
   instead of extrapolating. */
library (mansoura_ae_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,320");
    index_2("0,320");
  }
  lu_table_template(delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,320");
    index_2("0,92.16");
  }
  cell (mansoura_ae) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 13.0;
    }
    pin("mgmt_clk") {
      direction : input;
      clock : true;
      capacitance : 3.0;
    }
    pin("hdr_in_tdata[0]") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("90,90","90,90");
        }
        fall_constraint(constraint_2x2) {
          values("90,90","90,90");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("100,100","100,100");
        }
        fall_constraint(constraint_2x2) {
          values("100,100","100,100");
        }
      }
    }
    pin("hdr_out_tdata[0]") {
      direction : output;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
          values("250,250","250,250");
        }
        cell_fall(delay_2x2) {
          values("250,250","250,250");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("450,450","450,450");
        }
        cell_fall(delay_2x2) {
          values("450,450","450,450");
        }
      }
    }
    pin("pay_in_data[0]") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("90,90","90,90");
        }
        fall_constraint(constraint_2x2) {
          values("90,90","90,90");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("150,150","150,150");
        }
        fall_constraint(constraint_2x2) {
          values("150,150","150,150");
        }
      }
    }
    pin("pay_out_data[0]") {
      direction : output;
      capacitance : 95.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
          values("250,250","250,250");
        }
        cell_fall(delay_2x2) {
          values("250,250","250,250");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("450,450","450,450");
        }
        cell_fall(delay_2x2) {
          values("450,450","450,450");
        }
      }
    }
    pin("reg_req") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "mgmt_clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("90,90","90,90");
        }
        fall_constraint(constraint_2x2) {
          values("90,90","90,90");
        }
      }
      timing() {
        related_pin : "mgmt_clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("70,70","70,70");
        }
        fall_constraint(constraint_2x2) {
          values("70,70","70,70");
        }
      }
    }
    pin("reg_ack") {
      direction : output;
      capacitance : 1.0;
      timing() {
        related_pin : "mgmt_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
          values("250,250","250,250");
        }
        cell_fall(delay_2x2) {
          values("250,250","250,250");
        }
      }
      timing() {
        related_pin : "mgmt_clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("600,600","600,600");
        }
        cell_fall(delay_2x2) {
          values("600,600","600,600");
        }
      }
    }
  }
}
