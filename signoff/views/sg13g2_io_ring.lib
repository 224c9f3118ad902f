/* Corner and filler cells of the pad ring: metal and supply rails only, no signal pin or arc. */
library (sg13g2_io_ring) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 1.2;
  voltage_map (vdd, 1.2);
  voltage_map (vss, 0);
  voltage_map (iovdd, 3.3);
  voltage_map (iovss, 0);
  cell (sg13g2_Corner) {
    area : 32400;
    pad_cell : true;
    dont_touch : true;
    dont_use : true;
    pg_pin (iovdd) {
      pg_type : primary_power;
      voltage_name : iovdd;
    }
    pg_pin (iovss) {
      pg_type : primary_ground;
      voltage_name : iovss;
    }
    pg_pin (vdd) {
      pg_type : primary_power;
      voltage_name : vdd;
    }
    pg_pin (vss) {
      pg_type : primary_ground;
      voltage_name : vss;
    }
  }
  cell (sg13g2_Filler1000) {
    area : 900;
    pad_cell : true;
    dont_touch : true;
    dont_use : true;
    pg_pin (iovdd) {
      pg_type : primary_power;
      voltage_name : iovdd;
    }
    pg_pin (iovss) {
      pg_type : primary_ground;
      voltage_name : iovss;
    }
    pg_pin (vdd) {
      pg_type : primary_power;
      voltage_name : vdd;
    }
    pg_pin (vss) {
      pg_type : primary_ground;
      voltage_name : vss;
    }
  }
  cell (sg13g2_Filler2000) {
    area : 1800;
    pad_cell : true;
    dont_touch : true;
    dont_use : true;
    pg_pin (iovdd) {
      pg_type : primary_power;
      voltage_name : iovdd;
    }
    pg_pin (iovss) {
      pg_type : primary_ground;
      voltage_name : iovss;
    }
    pg_pin (vdd) {
      pg_type : primary_power;
      voltage_name : vdd;
    }
    pg_pin (vss) {
      pg_type : primary_ground;
      voltage_name : vss;
    }
  }
  cell (sg13g2_Filler4000) {
    area : 3600;
    pad_cell : true;
    dont_touch : true;
    dont_use : true;
    pg_pin (iovdd) {
      pg_type : primary_power;
      voltage_name : iovdd;
    }
    pg_pin (iovss) {
      pg_type : primary_ground;
      voltage_name : iovss;
    }
    pg_pin (vdd) {
      pg_type : primary_power;
      voltage_name : vdd;
    }
    pg_pin (vss) {
      pg_type : primary_ground;
      voltage_name : vss;
    }
  }
}
