import runpy
import sys
from pathlib import Path

# the partitions' picture script, run outside KLayout with the same variables
gds, layer_properties, image = sys.argv[1:4]
script = Path(__file__).resolve().parent.parent / "scripts" / "layout_image.py"
runpy.run_path(str(script), init_globals={"gds": gds, "layer_properties": layer_properties, "image": image})
