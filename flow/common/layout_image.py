# ==========================================================================
# layout_image.py: picture of a placed or routed DEF
# ==========================================================================
"""Usage: python3 layout_image.py DEF PNG LEF..."""

import sys

import klayout.db as db
import klayout.lay as lay

layout_def, picture, *lefs = sys.argv[1:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(layout_def, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1800, 1200)
