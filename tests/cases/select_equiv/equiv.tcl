# Equivalence of a queue against its reference (run.sh): registers matched
# by name, each register's next state and each output proved equal for any
# register state, then by induction
yosys -import
set top $::env(EQUIV_TOP)
foreach {name file} [list gold $::env(EQUIV_GOLD) gate $::env(EQUIV_GATE)] {
  design -reset
  read_slang --top $top --ignore-assertions {*}$::env(EQUIV_PARAMS) $::env(EQUIV_STUBS) $file
  hierarchy -top $top
  yosys proc
  opt_clean
  yosys rename $top $name
  design -stash $name
}
design -reset
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
