# Reads TARGET_DB: an OpenROAD database, or a DEF on the kit's LEF views

set kit $::env(FLOW_HOME)/platforms/asap7
set design $::env(TARGET_DB)
if {![file readable $design]} {
  error "cannot read $design"
}

if {[file extension $design] eq ".def"} {
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $kit/lef/fakeregfile_64x64.lef
  read_lef $kit/lef/fakeregfile_128x64.lef
  read_def $design
} else {
  read_db $design
}

set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  error "$design holds no placed design"
}

proc area_um2 {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Fill, decap and tap cells carry no logic. The kit's LEF gives them the classes CORE SPACER and CORE WELLTAP.
proc physical_only {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

# A figure for the record, and a line for the reader
proc figure {key value unit} {
  puts [format "target %s %s %s" $key $value $unit]
}

proc note {text} {
  puts "note $text"
}
