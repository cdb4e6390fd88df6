# Foothill-ATS finishing and GDS

source flow/config.tcl
source flow/checks.tcl
set out $build_dir/final
file mkdir $out

# Read the repaired design: the output of the settle stage, which it writes
# as fix5 in its own folder
read_db $build_dir/settle/fix5/$design.odb
set block [ord::get_db_block]

# Fill every empty site with plain filler cells. Decap cells are left out
# because they break the kit's Metal1 spacing (M1.b) beside routed wires.
set filler_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $filler_masters
check_placement -verbose
global_connect
check_supplies

# Write the final database and its views
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
puts "finish: wrote $out/$design.odb"

# Stream the layout with the kit's layer map. KLayout builds the top cell
# from the DEF and the LEFs, then every kit cell is emptied and read again
# from its GDS, so that the stream holds the cells' real layouts.
set gds_files [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds $kit/sg13g2_io/gds/sg13g2_io.gds]
foreach master $sram_masters {
    lappend gds_files $kit/sg13g2_sram/gds/$master.gds
}
set klayout_tech $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set stream_script $out/stream.py
set script [open $stream_script w]
puts $script {import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.map_file = layer_map
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.dbu = 0.001
options.lefdef_config.produce_blockages = False
options.lefdef_config.produce_obstructions = False
layout = pya.Layout()
layout.dbu = 0.001
layout.read(def_file, options)
top = layout.cell(top_name)

library_cells = set()
empty_in_library = set()
for gds in gds_files.split():
    library = pya.Layout()
    library.read(gds)
    for cell in library.each_cell():
        library_cells.add(cell.name)
        if cell.is_empty():
            empty_in_library.add(cell.name)

emptied = 0
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in library_cells:
        cell.clear()
        emptied += 1
print(f"stream: {emptied} cells taken from the kit's GDS")
for gds in gds_files.split():
    layout.read(gds)

unused = [cell.cell_index() for cell in layout.top_cells() if cell.name != top_name]
for index in unused:
    layout.prune_cell(index, -1)
print(f"stream: {len(unused)} unused library cells dropped")

missing = [cell.name for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.name not in empty_in_library]
if missing:
    raise RuntimeError(f"cells without layout: {missing[:10]}")

layout.write(gds_file)
print(f"stream: wrote {gds_file}")
}
close $script
set lefs [concat $tech_lef $cell_lef $pad_lef $sram_lefs]
puts "finish: streaming the GDS"
exec klayout -zz -r $stream_script -rd def_file=$out/$design.def -rd top_name=$design \
    -rd layer_map=$klayout_tech/tech/sg13g2.map -rd lefs=[join $lefs " "] \
    -rd gds_files=[join $gds_files " "] -rd gds_file=$out/${design}_stream.gds >@ stdout 2>@ stderr

# Add the kit's seal ring around the whole die, into the design's top cell
set die [$block getDieArea]
set dbu [$block getDefUnits]
set ::env(PDK) ihp-sg13g2
set ::env(KLAYOUT_PATH) $klayout_tech
puts "finish: adding the seal ring"
exec klayout -n sg13g2 -zz -r $klayout_tech/tech/scripts/sealring.py \
    -rd width=[expr {[$die dx] / double($dbu)}] -rd height=[expr {[$die dy] / double($dbu)}] \
    -rd input=$out/${design}_stream.gds -rd output=$out/${design}_seal.gds >@ stdout 2>@ stderr

# Read core, keep-out and macro outlines in um for the fill steps
proc um_box {box dbu} {
    join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] ,
}
set core_box [um_box [$block getCoreArea] $dbu]

# Take as keep-out only a hard blockage that also blocks routing. The
# placement blockage between banks 3 and 0 must stay open to fill, because a
# GatPoly:nofill mark along its 784 um breaks the kit's GFil.i (400 um at most).
set obstructed {}
foreach obstruction [$block getObstructions] {
    lappend obstructed [um_box [$obstruction getBBox] $dbu]
}
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [um_box [$blockage getBBox] $dbu]
    if {![$blockage isSoft] && $box in $obstructed} {
        lappend keepouts $box
    }
}
if {[llength $keepouts] == 0} {
    error "finish: no keep-out found in the database"
}
puts "finish: keep-out at [join $keepouts { }]"

# List the macro outlines
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros [um_box [$inst getBBox] $dbu]
    }
}

# Fill Activ and GatPoly inside the seal ring wherever no instance stands,
# which is the band between the pad ring and the core and the band outside
# the pads, in tiles of our own. Each tile holds a 5 um Activ square crossed
# by two GatPoly bars, which meet the kit's filler widths, spacings and end
# caps. The kit's own Activ and GatPoly step does not
# finish in reasonable time on a die of this size. The script also marks
# the sensor's keep-out so that no fill of any layer enters it.
set fill_script $out/active_fill.py
set script [open $fill_script w]
puts $script {import pya

layout = pya.Layout()
layout.read(input_gds)
top = layout.top_cell()
dbu = layout.dbu

def um_box(text):
    return pya.DBox(*[float(value) for value in text.split(",")])

# Mark the keep-out for every fill step
keepout_region = pya.Region()
for text in filter(None, keepouts.split(";")):
    box = um_box(text)
    keepout_region.insert(box.to_itype(dbu))
    for layer, datatype in ((160, 0), (1, 23), (5, 23)):
        top.shapes(layout.layer(layer, datatype)).insert(box)

# Find the free area inside the seal ring and outside the core
seal = pya.Region(top.begin_shapes_rec(layout.layer(39, 0)))
zone = seal.holes().sized(int(-5.0 / dbu))
zone -= pya.Region(um_box(core_box).enlarged(2.0, 2.0).to_itype(dbu))
blocked = pya.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith("sealring"):
        blocked.insert(instance.bbox())
zone -= blocked.sized(int(1.5 / dbu))
zone -= keepout_region.sized(int(2.0 / dbu))

# Tile the free area
tile = layout.create_cell("ats_active_fill")
tile.shapes(layout.layer(1, 22)).insert(pya.DBox(0.21, 0.58, 5.21, 5.58))
for x0 in (0.81, 3.21):
    tile.shapes(layout.layer(5, 22)).insert(pya.DBox(x0, 0.40, x0 + 1.4, 5.76))
pitch = pya.DBox(0, 0, 5.5, 6.2).to_itype(dbu)
top.fill_region(zone, tile.cell_index(), pitch, None)
tiles = sum(instance.size() for instance in top.each_inst() if instance.cell_index == tile.cell_index())
print(f"fill: {tiles} Activ and GatPoly tiles in {zone.area() * dbu * dbu:.0f} um2")
layout.write(output_gds)
}
close $script
puts "finish: filling Activ and GatPoly around the core"
exec klayout -zz -r $fill_script -rd input_gds=$out/${design}_seal.gds -rd output_gds=$out/${design}_active.gds \
    -rd core_box=$core_box -rd keepouts=[join $keepouts ";"] >@ stdout 2>@ stderr

# Fill Metal1 to TopMetal2 with the kit's filler script, without its Activ
# and GatPoly step
puts "finish: filling the metal layers"
exec klayout -n sg13g2 -zz -r $klayout_tech/tech/scripts/filler.py -rd no_activ \
    -rd output_file=$out/${design}_metal.gds $out/${design}_active.gds >@ stdout 2>@ stderr

# Fill Metal2 to Metal5 again between the wires of the core's logic. The
# kit's fixed squares fit few of the narrow gaps there and covered under 3%
# of that area, so 800 um windows stayed under the kit's 25% (MFil.h).
puts "finish: filling Metal2 to Metal5 in the core"
exec klayout -zz -r flow/metal_fill.py -rd input_gds=$out/${design}_metal.gds -rd output_gds=$out/$design.gds \
    -rd core_box=$core_box -rd macros=[join $macros ";"] >@ stdout 2>@ stderr
puts "finish: wrote $out/$design.gds"
