# The flag's change with one spare buffer moved a site to the right, which
# the metal-only check must refuse.
source eco/mbf_top.tcl
set moved [[ord::get_db_block] findInst spare_3_buf_0]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 480}] $y
