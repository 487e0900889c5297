/* ============================================================================
   thermal_droop_sensor_tt.lib  -  droop sensor timing and power, TT corner
   ============================================================================ */
library (thermal_droop_sensor_tt) {
  technology (cmos) ;
  delay_model : table_lookup ;
  revision    : 1.0 ;

  /* ------------------------------------------------------------ units */
  time_unit               : "1ns" ;
  voltage_unit            : "1V" ;
  current_unit            : "1uA" ;
  leakage_power_unit      : "1uW" ;
  pulling_resistance_unit : "1kohm" ;
  capacitive_load_unit (1, pf) ;

  /* ------------------------------------------------------------ operating point */
  nom_process     : 1 ;
  nom_temperature : 25 ;
  nom_voltage     : 0.70 ;
  voltage_map (VDD, 0.70) ;
  voltage_map (VSS, 0) ;
  operating_conditions (PVT_0P7V_25C) {
    process     : 1 ;
    temperature : 25 ;
    voltage     : 0.70 ;
  }
  default_operating_conditions : PVT_0P7V_25C ;

  /* ------------------------------------------------------------ thresholds and defaults */
  slew_lower_threshold_pct_rise : 20 ;
  slew_upper_threshold_pct_rise : 80 ;
  slew_lower_threshold_pct_fall : 20 ;
  slew_upper_threshold_pct_fall : 80 ;
  input_threshold_pct_rise      : 50 ;
  input_threshold_pct_fall      : 50 ;
  output_threshold_pct_rise     : 50 ;
  output_threshold_pct_fall     : 50 ;
  slew_derate_from_library      : 1 ;
  default_max_transition        : 0.320 ;
  default_input_pin_cap         : 0 ;
  default_output_pin_cap        : 0 ;
  default_cell_leakage_power    : 0 ;

  lu_table_template (thermal_droop_sensor_arc) {
    variable_1 : input_net_transition ;
    variable_2 : total_output_net_capacitance ;
    index_1 ("0.010, 0.080, 0.320") ;
    index_2 ("0.001, 0.010, 0.040") ;
  }

  type (thermal_droop_sensor_code) {
    base_type : array ;
    data_type : bit ;
    bit_width : 10 ;
    bit_from  : 9 ;
    bit_to    : 0 ;
    downto    : true ;
  }

  /* ------------------------------------------------------------ sensor */
  cell (thermal_droop_sensor) {
    area               : 120 ;
    interface_timing   : true ;
    dont_touch         : true ;
    cell_leakage_power : 200 ;

    pg_pin (VDD) {
      voltage_name : VDD ;
      pg_type      : primary_power ;
    }
    pg_pin (VSS) {
      voltage_name : VSS ;
      pg_type      : primary_ground ;
    }

    /* The handshake is unclocked. The arcs from ack only give the outputs a
       drive model, and the sensor's response time is not specified. */
    pin (ack) {
      direction          : input ;
      capacitance        : 0.0008 ;
      max_transition     : 0.320 ;
      related_power_pin  : VDD ;
      related_ground_pin : VSS ;
    }

    pin (req) {
      direction          : output ;
      max_capacitance    : 0.040 ;
      related_power_pin  : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin  : "ack" ;
        timing_sense : non_unate ;
        timing_type  : combinational ;
        cell_rise (thermal_droop_sensor_arc) {
          index_1 ("0.010, 0.080, 0.320") ;
          index_2 ("0.001, 0.010, 0.040") ;
          values ( "0.0649, 0.0919, 0.1819", \
                   "0.0780, 0.1050, 0.1950", \
                   "0.1230, 0.1500, 0.2400" ) ;
        }
        cell_fall (thermal_droop_sensor_arc) {
          index_1 ("0.010, 0.080, 0.320") ;
          index_2 ("0.001, 0.010, 0.040") ;
          values ( "0.0649, 0.0919, 0.1819", \
                   "0.0780, 0.1050, 0.1950", \
                   "0.1230, 0.1500, 0.2400" ) ;
        }
        rise_transition (thermal_droop_sensor_arc) {
          index_1 ("0.010, 0.080, 0.320") ;
          index_2 ("0.001, 0.010, 0.040") ;
          values ( "0.0199, 0.0604, 0.1954", \
                   "0.0225, 0.0630, 0.1980", \
                   "0.0315, 0.0720, 0.2070" ) ;
        }
        fall_transition (thermal_droop_sensor_arc) {
          index_1 ("0.010, 0.080, 0.320") ;
          index_2 ("0.001, 0.010, 0.040") ;
          values ( "0.0199, 0.0604, 0.1954", \
                   "0.0225, 0.0630, 0.1980", \
                   "0.0315, 0.0720, 0.2070" ) ;
        }
      }
    }

    bus (code) {
      bus_type           : thermal_droop_sensor_code ;
      direction          : output ;
      max_capacitance    : 0.040 ;
      related_power_pin  : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin  : "ack" ;
        timing_sense : non_unate ;
        timing_type  : combinational ;
        cell_rise (thermal_droop_sensor_arc) {
          index_1 ("0.010, 0.080, 0.320") ;
          index_2 ("0.001, 0.010, 0.040") ;
          values ( "0.0649, 0.0919, 0.1819", \
                   "0.0780, 0.1050, 0.1950", \
                   "0.1230, 0.1500, 0.2400" ) ;
        }
        cell_fall (thermal_droop_sensor_arc) {
          index_1 ("0.010, 0.080, 0.320") ;
          index_2 ("0.001, 0.010, 0.040") ;
          values ( "0.0649, 0.0919, 0.1819", \
                   "0.0780, 0.1050, 0.1950", \
                   "0.1230, 0.1500, 0.2400" ) ;
        }
        rise_transition (thermal_droop_sensor_arc) {
          index_1 ("0.010, 0.080, 0.320") ;
          index_2 ("0.001, 0.010, 0.040") ;
          values ( "0.0199, 0.0604, 0.1954", \
                   "0.0225, 0.0630, 0.1980", \
                   "0.0315, 0.0720, 0.2070" ) ;
        }
        fall_transition (thermal_droop_sensor_arc) {
          index_1 ("0.010, 0.080, 0.320") ;
          index_2 ("0.001, 0.010, 0.040") ;
          values ( "0.0199, 0.0604, 0.1954", \
                   "0.0225, 0.0630, 0.1980", \
                   "0.0315, 0.0720, 0.2070" ) ;
        }
      }
    }
  }
}
