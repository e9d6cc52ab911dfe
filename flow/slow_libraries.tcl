# SS views of every Vt the flow uses, and the register files' only (typical) view
set kit $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach library [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz \
                        $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib] {
    read_liberty $library
  }
}
read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib
read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib
