# synthesis: gatesyn runs tools/synth.tcl with OUT_DIR SDC RTL..
SYNTHESIS = gatesyn --run-record $(B)/synth/run.json tools/synth.tcl

# layout: laypnr runs the OpenROAD scripts in flow/, one checkpoint a stage
LAYOUT = laypnr -exit

# laypnr writes an .odb that openroad cannot read, so pictures and sign-off take the DEF
LAYOUT_DATABASE = def
