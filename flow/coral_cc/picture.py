import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

# picture.py DEF PNG [WIDTH] [PREFIX]: cells whose instance names start with PREFIX are drawn in orange, each with a
# 2 um frame, so that a few cells stand out at the picture's scale
definition, picture = sys.argv[1], sys.argv[2]
mark = sys.argv[4] if len(sys.argv) > 4 else None
platform = os.environ.get('PLATFORM_DIR', '/opt/orfs/flow/platforms/asap7')

lefs = [platform + '/lef/asap7_tech_1x_201209.lef'] \
    + sorted(glob.glob(platform + '/lef/asap7sc7p5t_28_*_1x_220121a.lef')) \
    + [platform + '/lef/fakeram_256x128.lef', platform + '/lef/fakeram7_64x256.lef']
options = db.LoadLayoutOptions()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.instance_property_name = 'name'
options.warn_level = 0

# The reader leaves DEF components empty unless their LEF macros are already in the layout.
layout = db.Layout()
for lef in lefs:
    layout.read(lef, options)
layout.read(definition, options)

# cells and macros as plain boxes on layers of their own
top = [cell for cell in layout.top_cells() if cell.name.startswith('coral_cc')][0]
cells = layout.layer(db.LayerInfo('CELLS'))
macros = layout.layer(db.LayerInfo('MACROS'))
marked = layout.layer(db.LayerInfo('MARKED'))
frame = int(2.0 / layout.dbu)
count = 0
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith('fakeram'):
        top.shapes(macros).insert(instance.bbox())
    elif '_ASAP7_75t_' in name:
        top.shapes(cells).insert(instance.bbox())
        if mark and str(instance.property('name')).startswith(mark):
            top.shapes(marked).insert(instance.bbox().enlarged(frame, frame))
            count += 1
if mark:
    if count == 0:
        sys.exit('picture.py: no cell is named %s*' % mark)
    print('picture.py: %d cells named %s* drawn in orange' % (count, mark))

view = lay.LayoutView()
view.show_layout(layout, True)
view.select_cell(top.cell_index(), 0)
view.max_hier()
view.set_config('background-color', '#ffffff')
for setting in ('grid-visible', 'text-visible', 'inst-visible', 'ghost-cells-visible', 'markers-visible'):
    view.set_config(setting, 'false')
view.clear_layers()

# layer, fill, frame, dither
styles = [
    ('M9', 0xd8d8f0, 0xd8d8f0, 0),
    ('CELLS', 0x7fa7d9, 0x7fa7d9, 0),
    ('MACROS', 0x505068, 0x202030, 0),
    ('PLACEMENT_BLK', 0xf0c080, 0xc08020, 5),
    ('REGIONS', 0x60c060, 0x208020, 3),
    ('M1.BLK', 0xe04040, 0xe04040, 2),
    ('MARKED', 0xff8000, 0xc05000, 0),
]
indexes = {layout.get_info(index).name: index for index in layout.layer_indexes()}
for name, fill, frame, dither in styles:
    if name not in indexes:
        continue
    node = lay.LayerPropertiesNode()
    node.source_layer_index = indexes[name]
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
box = top.dbbox()
view.zoom_box(box)
width = int(sys.argv[3]) if len(sys.argv) > 3 else 480
view.save_image(picture, width, int(width * box.height() / box.width()))
