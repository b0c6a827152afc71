# The rehearsal with its buffer moved a site to the right, which the
# metal-only check must refuse.
source tests/cases/eco/rehearsal.tcl
set moved [[ord::get_db_block] findInst $buffer]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + [[find_site CoreSite] getWidth]}] $y
puts "moved_cell: [$moved getName] one site to the right"
