# Drop repeated shapes from a merged stream
# Run with klayout -zz -rd gds=FILE -r flow/scripts/gds_repeats.py
# The flow's merge reads every stream into cells of the same name, so a standard cell that the top and a partition
# both use holds each of its shapes once for every stream that brought it. Only exact repeats on one layer of one
# cell are dropped, so the geometry stays as it is.
import pya

layout = pya.Layout()
layout.read(gds)

dropped = 0
for cell in layout.each_cell():
    for layer in layout.layer_indexes():
        seen = set()
        repeated = []
        for shape in cell.shapes(layer).each():
            key = str(shape)
            if key in seen:
                repeated.append(shape)
            else:
                seen.add(key)
        for shape in repeated:
            cell.shapes(layer).erase(shape)
        dropped += len(repeated)

layout.write(gds)
print(f"gds repeats: {dropped} repeated shapes dropped")
