/* Fabric PLL, FF corner */
library (fabric_pll_ff) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  leakage_power_unit : "1nW";
  pulling_resistance_unit : "1kohm";
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  voltage_map (VDD_PLL, 0.77);
  voltage_map (VSS, 0);
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
  default_max_transition : 320;
  default_fanout_load : 1;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;

  type (fabric_pll_div) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }

  cell (fabric_pll) {
    area : 1200;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;

    /* The 5 mA supply current is drawn whether or not the PLL runs, so it is
       given as leakage on VDD_PLL for static IR analysis. */
    cell_leakage_power : 3850000;
    leakage_power () {
      related_pg_pin : VDD_PLL;
      value : 3850000;
    }

    pg_pin (VDD_PLL) {
      direction : input;
      pg_type : primary_power;
      voltage_name : "VDD_PLL";
    }
    pg_pin (VSS) {
      direction : input;
      pg_type : primary_ground;
      voltage_name : "VSS";
    }

    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
    }

    /* The control inputs carry the requirement's single setup and hold
       figures at every corner. */
    pin (reset) {
      direction : input;
      capacitance : 0.8;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("150");
        }
        fall_constraint (scalar) {
          values ("150");
        }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("100");
        }
        fall_constraint (scalar) {
          values ("100");
        }
      }
    }

    bus (div) {
      bus_type : fabric_pll_div;
      direction : input;
      capacitance : 0.8;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("150");
        }
        fall_constraint (scalar) {
          values ("150");
        }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("100");
        }
        fall_constraint (scalar) {
          values ("100");
        }
      }
    }

    /* No arc reaches clk_out or lock. The constraints create core_clk on
       clk_out, and lock is asynchronous. */
    pin (clk_out) {
      direction : output;
      max_capacitance : 60;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
    }
    pin (lock) {
      direction : output;
      max_capacitance : 20;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
    }
  }
}
