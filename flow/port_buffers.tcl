# PORT BUFFERS
# Every input port that switches meets a buffer before any logic, and every
# output port that a macro pin drives gets a buffer after it. The test pins
# are held by case analysis in every mode and the clock ports start their
# own trees, so both are left out. The placer puts each buffer beside its
# port.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set port [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $port in {scan_en test_mode} || [string match *clk* $port]} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set name port_buffer_[regsub -all {\W} $port _]
  set buffer [odb::dbInst_create $block $port_buffer_master $name]
  set buffered [odb::dbNet_create $block $name]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set macro_driven 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro_driven 1
    }
  }
  if {!$macro_driven} {
    continue
  }
  set name port_buffer_[regsub -all {\W} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $port_buffer_master $name]
  set driven [odb::dbNet_create $block $name]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $driven
  }
  [$buffer findITerm A] connect $driven
  [$buffer findITerm Y] connect $net
}
