import os

import pya

platform = os.environ["PLATFORM_DIR"]
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    f"{platform}/lef/sg13g2_io.lef",
    f"{platform}/lef/bondpad_70x70.lef",
    f"{os.environ['SRAM_DIR']}/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
]

view = pya.LayoutView()
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("background-color", "#ffffff")
view.load_layout(os.environ["LAYOUT_DEF"], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["LAYOUT_PNG"], 700, 940)
