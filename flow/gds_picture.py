# Usage: $PYTHON_EXE flow/gds_picture.py GDS PNG WIDTH HEIGHT
import sys

import klayout.lay as lay

gds, png, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.zoom_fit()
view.save_image(png, width, height)
