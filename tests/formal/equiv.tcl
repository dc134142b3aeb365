set top $::env(PROOF_TOP)
set common [concat $::env(PROOF_COMMON) tests/formal/icg_open.sv]
set params $::env(PROOF_PARAMS)

# GOLD AND MUTANT
foreach {name rtl} [list gold $::env(PROOF_GOLD) gate $::env(PROOF_GATE)] {
  yosys read_slang {*}$common {*}$rtl {*}$::env(PROOF_HARNESS) --top $top {*}$params
  yosys hierarchy -top $top
  yosys proc
  yosys flatten
  yosys chformal -remove
  yosys memory -nomap
  yosys memory_map
  yosys opt_clean
  yosys rename $top $name
  yosys design -stash $name
}

yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate

# REGISTER CORRESPONDENCE
yosys equiv_make -blacklist $::env(PROOF_BLACKLIST) gold gate equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 2
yosys equiv_induct -seq 2
yosys equiv_status -assert
