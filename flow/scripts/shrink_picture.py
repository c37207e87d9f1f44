# Shrink a layout picture for the documents

import os
import pya

image = pya.QImage(os.environ["FULL_IMAGE"])
small = image.scaledToWidth(int(os.environ.get("WIDTH", "360")), pya.Qt.SmoothTransformation)
small = small.convertToFormat(pya.QImage.Format_Indexed8)
small.save(os.environ["IMAGE"])
print(f"Picture: wrote {os.environ['IMAGE']}, {small.width()} x {small.height()}")
