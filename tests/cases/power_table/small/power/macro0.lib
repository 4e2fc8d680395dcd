library(small_ram) {
    voltage_unit : "1V";
    current_unit : "1uA";
    leakage_power_unit : "1uW";
    capacitive_load_unit (1,pf);

    cell(small_ram) {
        area : 100.0;
        pin(clk) {
            direction : input;
            capacitance : 0.025;
            clock : true;
            internal_power() {
                rise_power(small_ram_energy) {
                    index_1 ("0.009, 0.227");
                    values ("1.000, 1.000")
                }
                fall_power(small_ram_energy) {
                    index_1 ("0.009, 0.227");
                    values ("0.500, 0.500")
                }
            }
        }
        pin(ce_in) {
            direction : input;
            capacitance : 0.005;
        }
        pin(rd_out) {
            direction : output;
        }
        cell_leakage_power : 128.900;
    }
}
