/* =============================================================================
   cmp_pll_1300_ss.lib              PLL timing view, 1.3 GHz grade, SS corner
   ============================================================================= */

library (cmp_pll_1300_ss) {
  delay_model            : table_lookup;
  time_unit              : "1ps";
  voltage_unit           : "1V";
  current_unit           : "1mA";
  leakage_power_unit     : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);

  nom_process            : 1;
  nom_voltage            : 0.63;
  nom_temperature        : 100;
  operating_conditions (cmp_pll_ss) {
    process              : 1;
    voltage              : 0.63;
    temperature          : 100;
  }
  default_operating_conditions : cmp_pll_ss;

  /* The analog supply is regulated to 0.7 V at every corner. */
  voltage_map (VDD_PLL, 0.70);
  voltage_map (VSS, 0.00);

  input_threshold_pct_rise  : 50;
  input_threshold_pct_fall  : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.0;
  default_max_transition : 320;

  type (strap_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from  : 15;
    bit_to    : 0;
    downto    : true;
  }

  cell (cmp_pll) {
    area            : 750.0;
    is_macro_cell   : true;

    /* 3.55 mW drawn from the analog supply at 1.3 GHz, the 3 mW of 1.1 GHz
       scaled with the frequency. The 1.3 GHz output from the 100 MHz
       reference by a strap setting from the fuse block, with jitter inside
       the same uncertainty, is an assumption that the analog team must
       confirm. */
    cell_leakage_power : 3.55e9;

    pg_pin (VDD_PLL) {
      pg_type       : primary_power;
      voltage_name  : VDD_PLL;
    }
    pg_pin (VSS) {
      pg_type       : primary_ground;
      voltage_name  : VSS;
    }

    /* Reference from the pad, 100 MHz */
    pin (ref_clk) {
      direction     : input;
      clock         : true;
      capacitance   : 1.272;
      max_transition : 200;
      min_period    : 9000;
      min_pulse_width_high : 3000;
      min_pulse_width_low  : 3000;
      related_power_pin  : VDD_PLL;
      related_ground_pin : VSS;
    }

    /* Fuse straps are static once the chip is powered, so they carry no check. */
    bus (strap) {
      bus_type      : strap_bus;
      direction     : input;
      capacitance   : 0.636;
      related_power_pin  : VDD_PLL;
      related_ground_pin : VSS;
    }

    /* The core clock is created on this pin. Its phase is locked to nothing
       that the core sees, so it has no arc from ref_clk; the output stage
       drives the root of the clock tree. */
    pin (clk_out) {
      direction     : output;
      clock         : true;
      max_capacitance : 40.0;
      max_transition  : 40;
      related_power_pin  : VDD_PLL;
      related_ground_pin : VSS;
    }

    /* The lock detector updates lock on reference edges, but the loop can
       lose lock at any time, so the core synchronizes it. The arc names the
       clock that launches it and drives its load. */
    pin (lock) {
      direction     : output;
      max_capacitance : 20.0;
      related_power_pin  : VDD_PLL;
      related_ground_pin : VSS;
      timing () {
        related_pin  : "ref_clk";
        timing_type  : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) { values ("180.0"); }
        cell_fall (scalar) { values ("180.0"); }
        rise_transition (scalar) { values ("45.0"); }
        fall_transition (scalar) { values ("45.0"); }
      }
    }
  }
}
