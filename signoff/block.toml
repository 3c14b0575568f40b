# what both products share: modes, memories, scan, crossings and the SRAM pin limits; each product's
# configuration (signoff/bodensee_acq.toml, signoff/bodensee_acq4.toml) includes it
# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories
# the layout was made with run-time LEF copies that give each input pin a gate area, so that
# the antenna check sees the SRAM inputs
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains and their port gates are stitched by the layout flow after global placement"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta", "u_core_reset.released", "u_register_port.u_core_sync.meta"]
modes = ["func"]
reason = "core reset pin, asserted at once and released through a two-stage synchronizer on clk; the register port takes both its assertion and its release through the first stage of u_register_port.u_core_sync, a two-stage synchronizer on reg_clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_port_reset.meta", "u_port_reset.released"]
modes = ["func"]
reason = "register-port reset pin, asserted at once and released through a two-stage synchronizer on reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_registers.response"]
reason = "four-phase request and response levels of the register port, each through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.address", "u_register_port.wdata", "u_register_port.write"]
reason = "held by the register port from acceptance until the response falls, read by the core only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_registers.rdata"]
to = ["u_register_port.reg_rdata"]
reason = "loaded before the response rises and held until the request falls, taken by the port only after the synchronized response rises"

# the SRAM views put a 0.04 ns slew limit on address and mask pins, which no cell of the kit can
# drive; these pins are held to the design-wide limit of the SDC instead
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "sky130_sram macros give addr0, addr1 and wmask0 a 0.04 ns max_transition that no sky130hd driver meets; the SDC's 1.5 ns limit applies"
