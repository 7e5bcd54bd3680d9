# Picture of a GDS, drawn by KLayout
# usage: klayout -zz -r scripts/gds_picture.py -rd gds_file=IN -rd out_file=OUT.png
import pya

view = pya.LayoutView()
view.load_layout(gds_file, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(out_file, 1600, 800)
print(f"gds picture: {gds_file} drawn to {out_file}")
