import klayout.db as db

layout = db.Layout()
layout.read(gds)
figures = open(out, "w")


def figure(name, value):
    figures.write(f"{name} {value}\n")
    print(name, value)


def box_um(box):
    return f"{box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} {box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f}"


tops = layout.top_cells()
figure("top_cells", " ".join(cell.name for cell in tops))
top = tops[0]
figure("top_bbox_um", box_um(top.bbox()))
figure("dbu_um", layout.dbu)
figure("layers", len(layout.layer_indexes()))
figure("layer_list", " ".join(f"{info.layer}/{info.datatype}" for info in sorted(
    (layout.get_info(index) for index in layout.layer_indexes()), key=lambda info: (info.layer, info.datatype))))

part = layout.cell(part_cell)
instances = [instance for instance in top.each_inst() if instance.cell_index == part.cell_index()]
figure("part_instances", len(instances))
figure("part_bbox_um", box_um(part.bbox()))
for instance in sorted(instances, key=lambda instance: -instance.bbox().top):
    figure("part_instance", f"{instance.trans} {box_um(instance.bbox())}")
figures.close()
