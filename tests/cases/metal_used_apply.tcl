# the change's connections, taken from the committed record, made on a copy
# of a layout that has not had the change
set channel [open $::env(METAL_USED_APPLIED)]
while { [gets $channel line] >= 0 } {
  if { [string match #* $line] || [string trim $line] eq "" } {
    continue
  }
  lassign $line change group name master pin net_name
  set inst [$block findInst $name]
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $net_name]
  }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}
close $channel
