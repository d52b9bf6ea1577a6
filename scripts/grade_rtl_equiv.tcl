# Sequential equivalence of a speed grade's patched completion stage with the release RTL
# Run by yosys (make grade-rtl-equiv GRADE=1100mhz). GOLD_FILE is rtl/rss_cpl_stage.sv and GATE_FILE
# the grade's patched copy; MODELS holds stand-ins for the kit's clock gate (its gated clock as
# CLK & (ENA | SE)) and for the register file (read data a registered function of the macro's inputs,
# the same in both designs), so that the proof covers the stage's logic and the macro's inputs, and
# not the memory's contents, which the locked bench covers on the whole block. The registers pair by
# name; equiv_simple and equiv_induct prove every pair and output over five cycles, and
# equiv_status -assert stops the run (exit 1) on any pair left unproven.
yosys -import

proc read_stage {name file} {
    read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top rss_cpl_stage $::env(MODELS) \
        rtl/rss_clock_gate.sv rtl/rss_sram_2p128x64.sv $file
    hierarchy -top rss_cpl_stage
    yosys proc
    flatten
    opt_clean
    yosys rename rss_cpl_stage $name
    design -stash $name
}

read_stage gold $::env(GOLD_FILE)
read_stage gate $::env(GATE_FILE)
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
puts "grade rtl equivalence: $::env(GATE_FILE) equals $::env(GOLD_FILE)"
