# GDS without time stamps

import os
import pya

layout = pya.Layout()
layout.read(gds_file)

# Leave the library and cell dates out, so that a layout streamed twice gives
# the same bytes and a sign-off run judged on one file holds for the next.
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False

# write beside the input, then replace it
scratch = gds_file + ".fixed"
layout.write(scratch, options)
os.replace(scratch, gds_file)
print(f"gds: wrote {gds_file} without time stamps")
