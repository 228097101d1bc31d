import re
import sys

import klayout.db as kdb

source, target, properties = sys.argv[1:]
kit = {tuple(map(int, found)) for found in re.findall(r"<source>(\d+)/(\d+)@", open(properties).read())}
if not kit:
    sys.exit(f"views_gds: no layers in {properties}")

layout = kdb.Layout()
layout.read(source)

# LAYERS OUTSIDE THE KIT
# The GDS merge puts the floorplan's placement blockage over the notch on a layer
# number of its own choosing, which the kit does not define. Such layers are left out
# so that the top's merge sees nothing foreign over the notch.
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if (info.layer, info.datatype) in kit:
        continue
    region = kdb.Region(layout.top_cell().begin_shapes_rec(index))
    print(f"views_gds: {info.layer}/{info.datatype} is not a layer of the kit, left out:"
          f" {region.count()} shapes over {region.bbox().to_dtype(layout.dbu)}")
    layout.delete_layer(index)

layout.write(target)
