/* Excerpt of the SS model of run 013 for the test of the Liberty check */
library (foyer_ftu_ss) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,317.304");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,317.304");
  }
  lu_table_template(template_3) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,317.304");
    index_2("0,5,10,20,40,80,160,313.394");
  }
  lu_table_template(template_6) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,316.093");
    index_2("3.4498,11.52,23.04");
  }
  lu_table_template(template_7) {
    variable_1 : total_output_net_capacitance;
    index_1("3.4498,5.76,11.52,23.04");
  }
  lu_table_template(template_9) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,316.093");
    index_2("0,5,10,20,40,80,160,317.302");
  }
  lu_table_template(template_10) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,317.304");
    index_2("0.03,2.88,23.04,46.08,92.16");
  }
  lu_table_template(template_11) {
    variable_1 : total_output_net_capacitance;
    index_1("0.03,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_12) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,317.304");
    index_2("0.03,2.88,11.52,46.08,92.16");
  }
  lu_table_template(template_14) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,317.304");
    index_2("0,5,10,20,40,80,160,319.86");
  }
  lu_table_template(template_22) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,317.304");
    index_2("1.0355,11.52,23.04");
  }
  lu_table_template(template_23) {
    variable_1 : total_output_net_capacitance;
    index_1("1.0355,1.44,2.88,5.76,11.52,23.04");
  }
  lu_table_template(template_24) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,317.304");
    index_2("1.0355,5.76,11.52,23.04");
  }
  lu_table_template(template_25) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,317.304");
    index_2("0,5,10,20,40,80,160,319.07");
  }
  lu_table_template(template_742) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,317.304");
    index_2("0,5,10,20,40,80,160,317.534");
  }
  lu_table_template(template_754) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,317.686");
    index_2("0,5,10,20,40,80,160,318.031");
  }
  lu_table_template(template_824) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,317.686");
    index_2("4.0289,5.76,11.52,23.04");
  }
  lu_table_template(template_825) {
    variable_1 : total_output_net_capacitance;
    index_1("4.0289,5.76,11.52,23.04");
  }
  lu_table_template(template_841) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,316.093");
    index_2("0,5,10,20,40,80,160,316.256");
  }
  lu_table_template(template_903) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,317.304");
    index_2("2.7869,23.04,46.08,92.16");
  }
  lu_table_template(template_904) {
    variable_1 : total_output_net_capacitance;
    index_1("2.7869,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_905) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,317.304");
    index_2("2.7869,11.52,46.08,92.16");
  }
  lu_table_template(template_906) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,317.304");
    index_2("2.7869,46.08,92.16");
  }
  type ("ing_data") {
    base_type : array;
    data_type : bit;
    bit_width : 256;
    bit_from : 255;
    bit_to : 0;
  }
  type ("reg_addr") {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
  }
  type ("reg_rdata") {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
  }
  type ("scan_out") {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
  }

  cell ("foyer_ftu") {
    area : 56684.718;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 4.8877;
      rise_capacitance : 4.887692;
      rise_capacitance_range (4.777788, 4.887692);
      fall_capacitance : 4.885816;
      fall_capacitance_range (4.737592, 4.885816);
      max_transition : 317.30405;
      timing() {
        related_pin : "core_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("173.36,172.81,172.22,170.93,168.52,164.26,155.38,137.64");
        }
        fall_constraint(template_1) {
 values("191.37,191.83,192.43,193.92,197.64,204.73,219.06,246.76");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("694.83612");
        }
        fall_constraint(scalar) {
          values("694.83612");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("303.76,304.3,304.87,306,307.66,309.64,310.74,308.62");
        }
        cell_fall(template_2) {
 values("326.66,327.82,329.06,331.58,336.12,343.42,355.49,374.93");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("351.38,351.91,352.46,353.52,355.32,357.87,360.34,361.02");
        }
        cell_fall(template_2) {
 values("391.59,392.52,393.6,396.05,401.08,409.63,424.28,448.73");
        }
      }
    }
    pin("core_rst_n") {
      direction : input;
      capacitance : 6.6309;
      rise_capacitance : 6.630855;
      rise_capacitance_range (6.465836, 6.630855);
      fall_capacitance : 6.630906;
      fall_capacitance_range (6.457704, 6.630906);
      max_transition : 313.39395;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_3) {
 values("-199.96,-198.07,-196.12,-192.45,-185.93,-175.72,-161.03,-140.87",\
 "-200.47,-198.58,-196.63,-192.96,-186.45,-176.23,-161.55,-141.38",\
 "-201.01,-199.12,-197.17,-193.5,-186.99,-176.77,-162.09,-141.92",\
 "-202.09,-200.2,-198.24,-194.58,-188.06,-177.84,-163.16,-143",\
 "-203.66,-201.77,-199.82,-196.15,-189.63,-179.41,-164.73,-144.57",\
 "-205.55,-203.65,-201.7,-198.03,-191.52,-181.3,-166.62,-146.45",\
 "-206.6,-204.7,-202.75,-199.08,-192.57,-182.35,-167.67,-147.5",\
 "-204.58,-202.69,-200.73,-197.07,-190.55,-180.33,-165.65,-145.49");
        }
        fall_constraint(template_3) {
 values("-215.05,-213.27,-211.33,-207.61,-200.68,-189.05,-173.1,-152.43",\
 "-215.56,-213.78,-211.85,-208.12,-201.19,-189.56,-173.61,-152.94",\
 "-216.1,-214.32,-212.39,-208.66,-201.73,-190.1,-174.15,-153.48",\
 "-217.18,-215.4,-213.46,-209.74,-202.81,-191.17,-175.23,-154.55",\
 "-218.75,-216.97,-215.03,-211.31,-204.38,-192.75,-176.8,-156.13",\
 "-220.63,-218.85,-216.92,-213.19,-206.26,-194.63,-178.68,-158.01",\
 "-221.68,-219.9,-217.97,-214.24,-207.31,-195.68,-179.73,-159.06",\
 "-219.67,-217.89,-215.95,-212.23,-205.3,-193.66,-177.72,-157.04");
        }
      }
    }
    pin("desc_ready") {
      direction : output;
      capacitance : 3.4498;
      rise_capacitance : 3.449766;
      rise_capacitance_range (3.449766, 3.449766);
      fall_capacitance : 3.449766;
      fall_capacitance_range (3.449766, 3.449766);
      max_transition : 320.00000;
      max_capacitance : 23.04000;
      timing() {
        related_pin : "desc_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_6) {
 values("499.87,578.8,690.97",\
 "509.65,588.59,700.75",\
 "517.68,596.61,708.77",\
 "529.61,608.54,720.7",\
 "546.1,625.03,737.2");
        }
        rise_transition(template_7) {
 values("82.42,134.44,264.92,526.29");
        }
        cell_fall(template_6) {
 values("527.69,587.62,672.6",\
 "537.47,597.4,682.38",\
 "545.5,605.43,690.41",\
 "557.43,617.35,702.34",\
 "573.92,633.85,718.83");
        }
        fall_transition(template_7) {
 values("60.6,97.91,191.94,380.87");
        }
      }
      timing() {
        related_pin : "desc_clk";
        timing_type : rising_edge;
        cell_rise(template_6) {
 values("524.17,603.11,715.28",\
 "534.12,613.05,725.22",\
 "542.31,621.25,733.41",\
 "554.51,633.44,745.61",\
 "571.8,650.74,762.9");
        }
        rise_transition(template_7) {
 values("82.43,134.44,264.92,526.3");
        }
        cell_fall(template_6) {
 values("549.74,609.68,694.66",\
 "559.68,619.63,704.61",\
 "567.88,627.82,712.8",\
 "580.07,640.02,725",\
 "597.37,657.31,742.29");
        }
        fall_transition(template_7) {
 values("60.62,97.91,191.94,380.88");
        }
      }
    }
    pin("desc_valid") {
      direction : input;
      capacitance : 4.6652;
      rise_capacitance : 4.665187;
      rise_capacitance_range (4.525502, 4.665187);
      fall_capacitance : 4.665062;
      fall_capacitance_range (4.519472, 4.665062);
      max_transition : 317.30237;
      timing() {
        related_pin : "desc_clk";
        timing_type : hold_rising;
        rise_constraint(template_9) {
 values("56.63,54.83,53.07,49.68,43.22,33.18,19,-0.22",\
 "58.03,56.23,54.47,51.08,44.62,34.58,20.4,1.18",\
 "59.36,57.56,55.8,52.41,45.95,35.91,21.73,2.51",\
 "61.98,60.18,58.43,55.03,48.57,38.53,24.35,5.13",\
 "67.07,65.27,63.51,60.12,53.66,43.62,29.44,10.22",\
 "75.67,73.87,72.12,68.72,62.26,52.22,38.04,18.82",\
 "88.48,86.68,84.92,81.53,75.07,65.03,50.85,31.63",\
 "106.64,104.84,103.08,99.69,93.23,83.19,69.01,49.79");
        }
        fall_constraint(template_9) {
 values("38.61,37.04,35.4,31.96,25.28,14.2,-0.7,-19.94",\
 "40.01,38.44,36.8,33.37,26.68,15.6,0.7,-18.54",\
 "41.34,39.77,38.13,34.7,28.01,16.93,2.04,-17.21",\
 "43.96,42.4,40.75,37.32,30.64,19.56,4.66,-14.58",\
 "49.05,47.48,45.84,42.41,35.72,24.64,9.74,-9.5",\
 "57.65,56.09,54.45,51.01,44.33,33.25,18.35,-0.89",\
 "70.46,68.89,67.25,63.82,57.13,46.05,31.15,11.91",\
 "88.62,87.05,85.41,81.98,75.29,64.21,49.31,30.07");
        }
      }
      timing() {
        related_pin : "desc_clk";
        timing_type : setup_rising;
        rise_constraint(template_9) {
 values("399.09,401.09,403.02,406.77,413.88,424.98,440.61,461.97",\
 "397.84,399.84,401.77,405.52,412.63,423.72,439.36,460.72",\
 "396.63,398.63,400.57,404.31,411.42,422.52,438.15,459.52",\
 "394.28,396.27,398.21,401.95,409.07,420.16,435.8,457.16",\
 "389.8,391.79,393.73,397.48,404.59,415.68,431.32,452.68",\
 "382.18,384.17,386.11,389.85,396.97,408.06,423.69,445.06",\
 "370.84,372.84,374.78,378.52,385.63,396.73,412.36,433.73",\
 "355.17,357.17,359.1,362.85,369.96,381.06,396.69,418.05");
        }
        fall_constraint(template_9) {
 values("449.77,451.5,453.32,457.12,464.49,476.74,493.23,514.54",\
 "448.52,450.25,452.07,455.87,463.24,475.49,491.98,513.29",\
 "447.32,449.04,450.86,454.66,462.03,474.28,490.78,512.08",\
 "444.96,446.68,448.5,452.3,459.67,471.92,488.42,509.72",\
 "440.48,442.21,444.03,447.82,455.19,467.45,483.94,505.24",\
 "432.86,434.58,436.4,440.2,447.57,459.82,476.32,497.62",\
 "421.53,423.25,425.07,428.87,436.24,448.49,464.99,486.29",\
 "405.85,407.58,409.4,413.2,420.57,432.82,449.31,470.62");
        }
      }
    }
    pin("egr_eop") {
      direction : output;
      capacitance : 0.0300;
      rise_capacitance : 0.029998;
      rise_capacitance_range (0.029998, 0.029998);
      fall_capacitance : 0.029998;
      fall_capacitance_range (0.029998, 0.029998);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_10) {
 values("446.08,454.72,507.04,566.04,684.26",\
 "449.97,458.62,510.93,569.93,688.15",\
 "451.96,460.6,512.91,571.92,690.13",\
 "453.06,461.7,514.02,573.02,691.24",\
 "450.93,459.58,511.89,570.89,689.11");
        }
        rise_transition(template_11) {
 values("8.66,15.66,23.37,39.77,73.91,143.73,284.33,565.98");
        }
        cell_fall(template_12) {
 values("443.09,450.77,468.88,536.43,626.44",\
 "446.98,454.66,472.77,540.32,630.33",\
 "448.97,456.64,474.76,542.3,632.31",\
 "450.07,457.74,475.86,543.41,633.42",\
 "447.94,455.62,473.73,541.28,631.29");
        }
        fall_transition(template_11) {
 values("8.9,13.85,19.38,30.97,55.22,105.28,206.95,411.27");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_10) {
 values("469.45,478.11,530.42,589.41,707.63",\
 "473.4,482.06,534.37,593.36,711.57",\
 "475.95,484.61,536.92,595.91,714.13",\
 "478.41,487.07,539.38,598.37,716.59",\
 "479.1,487.76,540.07,599.06,717.27");
        }
        rise_transition(template_11) {
 values("8.77,15.76,23.45,39.83,73.94,143.74,284.33,565.99");
        }
        cell_fall(template_12) {
 values("466.4,474.1,492.25,559.79,649.8",\
 "470.35,478.05,496.2,563.74,653.75",\
 "472.9,480.6,498.75,566.29,656.3",\
 "475.36,483.06,501.21,568.75,658.76",\
 "476.05,483.75,501.89,569.44,659.44");
        }
        fall_transition(template_11) {
 values("9.02,13.97,19.5,31.06,55.28,105.32,206.96,411.27");
        }
      }
    }
    pin("egr_row_strobe") {
      direction : input;
      capacitance : 0.7696;
      rise_capacitance : 0.769069;
      rise_capacitance_range (0.623077, 0.769069);
      fall_capacitance : 0.769563;
      fall_capacitance_range (0.610565, 0.769563);
      max_transition : 319.85977;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(template_14) {
 values("213.98,212.87,211.75,209.51,206.51,202.67,198.48,194.76",\
 "214.55,213.43,212.31,210.08,207.08,203.24,199.04,195.33",\
 "215.13,214.01,212.89,210.66,207.65,203.82,199.62,195.9",\
 "216.24,215.12,214,211.77,208.76,204.93,200.73,197.01",\
 "218.13,217.01,215.9,213.66,210.66,206.82,202.62,198.91",\
 "220.81,219.69,218.57,216.34,213.34,209.5,205.3,201.59",\
 "223.39,222.28,221.16,218.92,215.92,212.08,207.89,204.17",\
 "224.11,223,221.88,219.64,216.64,212.8,208.61,204.89");
        }
        fall_constraint(template_14) {
 values("197.62,196.5,195.38,192.71,188.43,181.96,172.03,157.14",\
 "198.18,197.07,195.95,193.27,188.99,182.53,172.6,157.7",\
 "198.76,197.64,196.52,193.85,189.57,183.11,173.18,158.28",\
 "199.87,198.75,197.63,194.96,190.68,184.22,174.29,159.39",\
 "201.76,200.65,199.53,196.86,192.58,186.11,176.18,161.28",\
 "204.44,203.33,202.21,199.53,195.26,188.79,178.86,163.96",\
 "207.03,205.91,204.79,202.12,197.84,191.37,181.44,166.55",\
 "207.75,206.63,205.51,202.84,198.56,192.09,182.16,167.27");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_14) {
 values("-124.83,-123.6,-122.36,-119.9,-116.58,-112.35,-107.71,-103.62",\
 "-125.34,-124.11,-122.87,-120.41,-117.09,-112.87,-108.23,-104.13",\
 "-125.88,-124.65,-123.41,-120.95,-117.63,-113.41,-108.76,-104.67",\
 "-126.96,-125.72,-124.49,-122.02,-118.71,-114.48,-109.84,-105.75",\
 "-128.53,-127.3,-126.06,-123.6,-120.28,-116.05,-111.41,-107.32",\
 "-130.41,-129.18,-127.94,-125.48,-122.16,-117.94,-113.3,-109.2",\
 "-131.46,-130.23,-128.99,-126.53,-123.21,-118.98,-114.34,-110.25",\
 "-129.44,-128.21,-126.97,-124.51,-121.19,-116.97,-112.33,-108.23");
        }
        fall_constraint(template_14) {
 values("-99.81,-98.58,-97.34,-94.39,-89.66,-82.51,-71.53,-55.06",\
 "-100.32,-99.09,-97.85,-94.9,-90.17,-83.02,-72.04,-55.57",\
 "-100.86,-99.63,-98.39,-95.44,-90.71,-83.56,-72.58,-56.11",\
 "-101.94,-100.71,-99.47,-96.52,-91.78,-84.64,-73.66,-57.18",\
 "-103.51,-102.28,-101.04,-98.09,-93.36,-86.21,-75.23,-58.76",\
 "-105.39,-104.16,-102.92,-99.97,-95.24,-88.09,-77.11,-60.64",\
 "-106.44,-105.21,-103.97,-101.02,-96.29,-89.14,-78.16,-61.69",\
 "-104.42,-103.19,-101.95,-99,-94.27,-87.12,-76.14,-59.67");
        }
      }
    }
    pin("ing_ready") {
      direction : output;
      capacitance : 1.0355;
      rise_capacitance : 1.035490;
      rise_capacitance_range (1.035490, 1.035490);
      fall_capacitance : 1.035490;
      fall_capacitance_range (1.035490, 1.035490);
      max_transition : 320.00000;
      max_capacitance : 23.04000;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_22) {
 values("564.06,633.25,708.65",\
 "567.96,637.14,712.55",\
 "569.94,639.12,714.53",\
 "571.04,640.23,715.63",\
 "568.92,638.1,713.51");
        }
        rise_transition(template_23) {
 values("23.68,29.3,50.62,94.72,184.62,365.5");
        }
        cell_fall(template_24) {
 values("556.19,581.48,610.81,669.32",\
 "560.08,585.37,614.71,673.22",\
 "562.06,587.35,616.69,675.2",\
 "563.16,588.46,617.79,676.3",\
 "561.04,586.34,615.67,674.18");
        }
        fall_transition(template_23) {
 values("19.7,23.65,38.95,71.13,137.41,271.51");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_22) {
 values("589.91,659.09,734.5",\
 "593.85,663.04,738.45",\
 "596.41,665.59,741",\
 "598.87,668.06,743.47",\
 "599.56,668.74,744.15");
        }
        rise_transition(template_23) {
 values("23.73,29.34,50.65,94.75,184.64,365.51");
        }
        cell_fall(template_24) {
 values("582.5,607.8,637.14,695.65",\
 "586.45,611.75,641.08,699.6",\
 "589,614.3,643.64,702.15",\
 "591.46,616.76,646.1,704.61",\
 "592.15,617.45,646.78,705.3");
        }
        fall_transition(template_23) {
 values("19.74,23.69,38.99,71.15,137.42,271.51");
        }
      }
    }
    pin("ing_valid") {
      direction : input;
      capacitance : 1.8528;
      rise_capacitance : 1.851544;
      rise_capacitance_range (1.590466, 1.851544);
      fall_capacitance : 1.852764;
      fall_capacitance_range (1.571667, 1.852764);
      max_transition : 319.07028;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(template_25) {
 values("232.82,231.71,230.61,228.62,225.89,222.48,218.77,215.74",\
 "233.38,232.27,231.18,229.18,226.45,223.05,219.34,216.3",\
 "233.96,232.85,231.75,229.76,227.03,223.62,219.92,216.88",\
 "235.07,233.96,232.86,230.87,228.14,224.73,221.03,217.99",\
 "236.96,235.86,234.76,232.76,230.03,226.63,222.92,219.88",\
 "239.64,238.53,237.44,235.44,232.71,229.31,225.6,222.56",\
 "242.23,241.12,240.02,238.03,235.3,231.89,228.19,225.15",\
 "242.95,241.84,240.74,238.75,236.02,232.61,228.91,225.87");
        }
        fall_constraint(template_25) {
 values("218.9,217.74,216.55,213.97,209.66,203.22,193.28,178.25",\
 "219.47,218.3,217.11,214.53,210.23,203.78,193.84,178.81",\
 "220.04,218.88,217.69,215.11,210.81,204.36,194.42,179.39",\
 "221.15,219.99,218.8,216.22,211.92,205.47,195.53,180.5",\
 "223.05,221.88,220.7,218.11,213.81,207.36,197.43,182.4",\
 "225.73,224.56,223.38,220.79,216.49,210.04,200.1,185.07",\
 "228.31,227.15,225.96,223.38,219.07,212.63,202.69,187.66",\
 "229.03,227.87,226.68,224.1,219.8,213.35,203.41,188.38");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_25) {
 values("-78.52,-77.3,-76.09,-73.91,-70.85,-66.96,-62.57,-58.7",\
 "-79.03,-77.81,-76.61,-74.42,-71.36,-67.47,-63.09,-59.21",\
 "-79.57,-78.35,-77.14,-74.96,-71.9,-68.01,-63.63,-59.75",\
 "-80.65,-79.42,-78.22,-76.04,-72.98,-69.08,-64.7,-60.83",\
 "-82.22,-81,-79.79,-77.61,-74.55,-70.65,-66.27,-62.4",\
 "-84.1,-82.88,-81.68,-79.49,-76.43,-72.54,-68.16,-64.28",\
 "-85.15,-83.93,-82.72,-80.54,-77.48,-73.59,-69.2,-65.33",\
 "-83.13,-81.91,-80.71,-78.52,-75.46,-71.57,-67.19,-63.32");
        }
        fall_constraint(template_25) {
 values("-76.91,-75.63,-74.31,-71.49,-66.85,-59.81,-48.98,-32.64",\
 "-77.42,-76.14,-74.83,-72.01,-67.36,-60.32,-49.49,-33.16",\
 "-77.96,-76.68,-75.37,-72.55,-67.9,-60.86,-50.03,-33.69",\
 "-79.04,-77.75,-76.44,-73.62,-68.97,-61.94,-51.11,-34.77",\
 "-80.61,-79.33,-78.01,-75.19,-70.55,-63.51,-52.68,-36.34",\
 "-82.49,-81.21,-79.9,-77.08,-72.43,-65.39,-54.56,-38.23",\
 "-83.54,-82.26,-80.94,-78.12,-73.48,-66.44,-55.61,-39.27",\
 "-81.52,-80.24,-78.93,-76.11,-71.46,-64.42,-53.59,-37.26");
        }
      }
    }
    pin("ing_data[127]") {
      direction : input;
      capacitance : 0.0112;
      rise_capacitance : 0.011246;
      rise_capacitance_range (0.011246, 0.011246);
      fall_capacitance : 0.011246;
      fall_capacitance_range (0.011246, 0.011246);
      max_transition : 320.00000;
    }
    pin("ing_data[5]") {
      direction : input;
      capacitance : 3.9759;
      rise_capacitance : 3.975854;
      rise_capacitance_range (3.831763, 3.975854);
      fall_capacitance : 3.974038;
      fall_capacitance_range (3.827086, 3.974038);
      max_transition : 317.53363;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(template_742) {
 values("174.38,172.72,171.01,167.46,160.32,146.74,127.83,101.38",\
 "174.95,173.29,171.58,168.03,160.88,147.3,128.39,101.94",\
 "175.52,173.86,172.15,168.6,161.46,147.88,128.97,102.52",\
 "176.63,174.97,173.26,169.71,162.57,148.99,130.08,103.63",\
 "178.53,176.87,175.16,171.61,164.46,150.89,131.97,105.52",\
 "181.21,179.55,177.84,174.29,167.14,153.56,134.65,108.2",\
 "183.79,182.13,180.42,176.87,169.73,156.15,137.24,110.79",\
 "184.51,182.85,181.14,177.59,170.45,156.87,137.96,111.51");
        }
        fall_constraint(template_742) {
 values("180.82,179.47,178.02,174.8,167.94,153.85,132.86,105.03",\
 "181.38,180.03,178.58,175.37,168.5,154.42,133.42,105.6",\
 "181.96,180.61,179.16,175.95,169.08,154.99,134,106.17",\
 "183.07,181.72,180.27,177.05,170.19,156.1,135.11,107.28",\
 "184.97,183.62,182.16,178.95,172.08,158,137,109.18",\
 "187.65,186.29,184.84,181.63,174.76,160.68,139.68,111.86",\
 "190.23,188.88,187.43,184.21,177.35,163.26,142.27,114.44",\
 "190.95,189.6,188.15,184.93,178.07,163.98,142.99,115.16");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_742) {
 values("-77.68,-75.85,-73.96,-70.03,-62.14,-47.18,-26.26,3.12",\
 "-78.19,-76.36,-74.47,-70.54,-62.65,-47.69,-26.77,2.61",\
 "-78.73,-76.9,-75.01,-71.08,-63.19,-48.23,-27.31,2.07",\
 "-79.8,-77.98,-76.09,-72.16,-64.27,-49.3,-28.38,0.99",\
 "-81.38,-79.55,-77.66,-73.73,-65.84,-50.88,-29.96,-0.58",\
 "-83.26,-81.43,-79.54,-75.61,-67.72,-52.76,-31.84,-2.46",\
 "-84.31,-82.48,-80.59,-76.66,-68.77,-53.81,-32.89,-3.51",\
 "-82.29,-80.46,-78.57,-74.64,-66.75,-51.79,-30.87,-1.49");
        }
        fall_constraint(template_742) {
 values("-60.22,-58.73,-57.12,-53.56,-45.97,-30.45,-7.18,23.73",\
 "-60.73,-59.24,-57.63,-54.08,-46.48,-30.96,-7.7,23.22",\
 "-61.27,-59.78,-58.17,-54.62,-47.02,-31.5,-8.24,22.68",\
 "-62.35,-60.86,-59.24,-55.69,-48.1,-32.57,-9.31,21.61",\
 "-63.92,-62.43,-60.82,-57.26,-49.67,-34.14,-10.88,20.03",\
 "-65.81,-64.31,-62.7,-59.15,-51.55,-36.03,-12.77,18.15",\
 "-66.85,-65.36,-63.75,-60.19,-52.6,-37.08,-13.81,17.1",\
 "-64.84,-63.34,-61.73,-58.18,-50.58,-35.06,-11.8,19.12");
        }
      }
    }
    pin("reg_addr[3]") {
      direction : input;
      capacitance : 3.8408;
      rise_capacitance : 3.840822;
      rise_capacitance_range (3.701137, 3.840822);
      fall_capacitance : 3.840697;
      fall_capacitance_range (3.695107, 3.840697);
      max_transition : 318.03098;
      timing() {
        related_pin : "reg_clk";
        timing_type : hold_rising;
        rise_constraint(template_754) {
 values("45.22,43.43,41.66,38.23,31.66,21.46,7.03,-12.59",\
 "46.6,44.81,43.05,39.62,33.04,22.85,8.41,-11.2",\
 "47.96,46.17,44.4,40.97,34.4,24.2,9.77,-9.85",\
 "50.6,48.81,47.05,43.62,37.04,26.85,12.41,-7.2",\
 "55.74,53.95,52.19,48.76,42.18,31.99,17.55,-2.06",\
 "64.17,62.39,60.62,57.19,50.62,40.42,25.99,6.37",\
 "76.58,74.79,73.03,69.6,63.02,52.83,38.39,18.78",\
 "94.14,92.35,90.59,87.16,80.58,70.39,55.95,36.34");
        }
        fall_constraint(template_754) {
 values("34.93,33.36,31.74,28.3,21.56,10.46,-4.4,-23.71",\
 "36.32,34.75,33.13,29.69,22.95,11.84,-3.02,-22.32",\
 "37.67,36.11,34.48,31.05,24.3,13.2,-1.66,-20.97",\
 "40.32,38.75,37.13,33.69,26.95,15.84,0.98,-18.32",\
 "45.46,43.89,42.27,38.83,32.09,20.98,6.12,-13.18",\
 "53.89,52.32,50.7,47.26,40.52,29.41,14.55,-4.75",\
 "66.3,64.73,63.11,59.67,52.93,41.82,26.96,7.66",\
 "83.86,82.29,80.66,77.23,70.49,59.38,44.52,25.22");
        }
      }
      timing() {
        related_pin : "reg_clk";
        timing_type : setup_rising;
        rise_constraint(template_754) {
 values("482.67,484.65,486.6,490.38,497.62,508.88,524.8,546.51",\
 "481.43,483.41,485.36,489.14,496.39,507.64,523.57,545.27",\
 "480.21,482.19,484.14,487.92,495.17,506.42,522.35,544.05",\
 "477.83,479.81,481.76,485.54,492.79,504.04,519.97,541.67",\
 "473.31,475.29,477.24,481.02,488.26,499.52,515.44,537.15",\
 "465.73,467.71,469.66,473.44,480.69,491.94,507.87,529.57",\
 "454.68,456.66,458.61,462.39,469.64,480.89,496.82,518.52",\
 "439.51,441.5,443.44,447.23,454.47,465.73,481.65,503.35");
        }
        fall_constraint(template_754) {
 values("600.21,601.94,603.74,607.54,614.98,627.25,643.69,665.06",\
 "598.98,600.71,602.51,606.31,613.74,626.02,642.45,663.82",\
 "597.76,599.49,601.29,605.09,612.52,624.8,641.23,662.61",\
 "595.38,597.11,598.91,602.71,610.14,622.42,638.85,660.22",\
 "590.85,592.58,594.38,598.18,605.62,617.89,634.33,655.7",\
 "583.28,585.01,586.81,590.61,598.04,610.32,626.75,648.12",\
 "572.23,573.96,575.76,579.55,586.99,599.26,615.7,637.07",\
 "557.06,558.79,560.59,564.39,571.83,584.1,600.54,621.91");
        }
      }
    }
    pin("reg_rdata[1]") {
      direction : output;
      capacitance : 4.0289;
      rise_capacitance : 4.028924;
      rise_capacitance_range (4.028924, 4.028924);
      fall_capacitance : 4.028924;
      fall_capacitance_range (4.028924, 4.028924);
      max_transition : 320.00000;
      max_capacitance : 23.04000;
      timing() {
        related_pin : "reg_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_824) {
 values("533.5,551.77,609.36,722.75",\
 "543.36,561.62,619.21,732.6",\
 "551.33,569.59,627.18,740.57",\
 "562.96,581.22,638.81,752.21",\
 "578.93,597.19,654.78,768.17");
        }
        rise_transition(template_825) {
 values("105.48,142.6,271.76,533.95");
        }
        cell_fall(template_824) {
 values("547.33,562.86,608.66,695.36",\
 "557.18,572.71,618.51,705.21",\
 "565.15,580.69,626.48,713.18",\
 "576.79,592.32,638.12,724.81",\
 "592.75,608.28,654.08,740.78");
        }
        fall_transition(template_825) {
 values("87.56,113.07,204.39,393.35");
        }
      }
      timing() {
        related_pin : "reg_clk";
        timing_type : rising_edge;
        cell_rise(template_824) {
 values("554.89,573.15,630.75,744.17",\
 "564.91,583.18,640.77,754.2",\
 "572.94,591.21,648.8,762.23",\
 "584.76,603.03,660.62,774.04",\
 "601.48,619.75,677.34,790.77");
        }
        rise_transition(template_825) {
 values("105.49,142.62,271.78,534");
        }
        cell_fall(template_824) {
 values("567.17,582.71,628.51,715.21",\
 "577.2,592.73,638.53,725.23",\
 "585.23,600.76,646.56,733.26",\
 "597.05,612.58,658.38,745.08",\
 "613.77,629.3,675.1,761.8");
        }
        fall_transition(template_825) {
 values("87.56,113.07,204.39,393.35");
        }
      }
    }
    pin("scan_in[14]") {
      direction : input;
      capacitance : 5.3243;
      rise_capacitance : 5.324347;
      rise_capacitance_range (5.184661, 5.324347);
      fall_capacitance : 5.324222;
      fall_capacitance_range (5.178632, 5.324222);
      max_transition : 316.25623;
      timing() {
        related_pin : "desc_clk";
        timing_type : hold_rising;
        rise_constraint(template_841) {
 values("-23.25,-25.05,-26.78,-30.13,-36.33,-46.23,-60.25,-79.25",\
 "-21.85,-23.64,-25.38,-28.73,-34.93,-44.83,-58.85,-77.85",\
 "-20.52,-22.31,-24.05,-27.39,-33.6,-43.5,-57.52,-76.52",\
 "-17.9,-19.69,-21.42,-24.77,-30.97,-40.87,-54.89,-73.9",\
 "-12.81,-14.6,-16.34,-19.69,-25.89,-35.79,-49.81,-68.81",\
 "-4.21,-6,-7.73,-11.08,-17.28,-27.18,-41.2,-60.21",\
 "8.6,6.81,5.07,1.72,-4.48,-14.38,-28.4,-47.4",\
 "26.76,24.97,23.23,19.88,13.68,3.78,-10.24,-29.24");
        }
        fall_constraint(template_841) {
 values("4.79,3.21,1.53,-1.88,-8.31,-19.57,-35.02,-55.13",\
 "6.19,4.61,2.93,-0.47,-6.91,-18.17,-33.62,-53.73",\
 "7.52,5.94,4.26,0.86,-5.58,-16.84,-32.29,-52.4",\
 "10.14,8.57,6.88,3.48,-2.96,-14.21,-29.67,-49.78",\
 "15.23,13.65,11.97,8.57,2.13,-9.13,-24.58,-44.69",\
 "23.83,22.26,20.57,17.17,10.73,-0.52,-15.97,-36.09",\
 "36.64,35.06,33.38,29.97,23.54,12.28,-3.17,-23.28",\
 "54.8,53.22,51.54,48.13,41.7,30.44,14.99,-5.12");
        }
      }
      timing() {
        related_pin : "desc_clk";
        timing_type : setup_rising;
        rise_constraint(template_841) {
 values("94.12,96.1,98.01,101.71,108.55,119.47,134.96,155.96",\
 "92.87,94.85,96.76,100.46,107.29,118.22,133.71,154.71",\
 "91.66,93.64,95.55,99.25,106.09,117.01,132.5,153.5",\
 "89.3,91.28,93.2,96.89,103.73,114.66,130.15,151.14",\
 "84.83,86.81,88.72,92.41,99.25,110.18,125.67,146.66",\
 "77.2,79.18,81.09,84.79,91.63,102.55,118.04,139.04",\
 "65.87,67.85,69.76,73.46,80.3,91.22,106.71,127.71",\
 "50.2,52.18,54.09,57.79,64.63,75.55,91.04,112.04");
        }
        fall_constraint(template_841) {
 values("75.54,77.28,79.15,82.91,90.01,102.43,119.5,141.75",\
 "74.29,76.03,77.9,81.66,88.76,101.18,118.25,140.5",\
 "73.08,74.82,76.69,80.45,87.55,99.97,117.04,139.29",\
 "70.73,72.46,74.33,78.09,85.19,97.61,114.69,136.93",\
 "66.25,67.99,69.86,73.61,80.72,93.14,110.21,132.46",\
 "58.62,60.36,62.23,65.99,73.09,85.51,102.59,124.83",\
 "47.29,49.03,50.9,54.66,61.76,74.18,91.25,113.5",\
 "31.62,33.36,35.23,38.99,46.09,58.51,75.58,97.83");
        }
      }
    }
    pin("scan_out[0]") {
      direction : output;
      capacitance : 2.7869;
      rise_capacitance : 2.786894;
      rise_capacitance_range (2.786894, 2.786894);
      fall_capacitance : 2.786894;
      fall_capacitance_range (2.786894, 2.786894);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_903) {
 values("572.71,604.76,640.29,711.34",\
 "576.61,608.65,644.18,715.23",\
 "578.59,610.64,646.16,717.22",\
 "579.69,611.74,647.27,718.32",\
 "577.57,609.62,645.14,716.2");
        }
        rise_transition(template_904) {
 values("16.12,25.97,46.48,88.84,174.63,346.98");
        }
        cell_fall(template_905) {
 values("569.23,581.31,622.65,677.31",\
 "573.12,585.2,626.54,681.2",\
 "575.11,587.19,628.52,683.18",\
 "576.21,588.29,629.62,684.29",\
 "574.09,586.17,627.5,682.16");
        }
        fall_transition(template_904) {
 values("14.75,21.93,36.99,68.59,133.46,264.28");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_906) {
 values("610.9,678.48,749.53",\
 "614.85,682.43,753.48",\
 "617.4,684.98,756.03",\
 "619.86,687.44,758.49",\
 "620.55,688.13,759.18");
        }
        rise_transition(template_904) {
 values("16.21,26.03,46.54,88.87,174.65,346.98");
        }
        cell_fall(template_905) {
 values("606.26,618.36,659.71,714.36",\
 "610.21,622.31,663.65,718.31",\
 "612.76,624.86,666.21,720.86",\
 "615.22,627.32,668.67,723.32",\
 "615.91,628.01,669.35,724.01");
        }
        fall_transition(template_904) {
 values("14.85,22.01,37.06,68.64,133.47,264.3");
        }
      }
    }
  }
}
