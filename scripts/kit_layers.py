# Kit layer map and cell sizes

import os
import re
import xml.etree.ElementTree as ElementTree
from pathlib import Path

KIT_LAYER_PROPERTIES = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


class LayerMapError(Exception):
    pass


def layer_map(path=KIT_LAYER_PROPERTIES):
    """GDS layer and datatype of every named layer (Metal2.filler) in the kit's layer properties."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise LayerMapError(f"{path} cannot be read: {error}")
    sources = {}
    for node in root.iter("properties"):
        name = node.findtext("name")
        match = re.match(r"\s*(\d+)/(\d+)", (node.findtext("source") or "").split("@")[0])
        if name and match:
            sources[name.strip()] = (int(match[1]), int(match[2]))
    if not sources:
        raise LayerMapError(f"{path} names no layers")
    return sources


def by_purpose(sources, purpose):
    """GDS layer and datatype of one purpose of each layer, such as the filler of Metal2."""
    suffix = f".{purpose}"
    return {name[:-len(suffix)]: source for name, source in sources.items() if name.endswith(suffix)}


def fill_datatype(sources):
    """The one datatype that the kit gives the fill of every layer."""
    datatypes = {datatype for _, datatype in by_purpose(sources, "filler").values()}
    if len(datatypes) != 1:
        raise LayerMapError(f"the fill layers carry {len(datatypes)} datatypes, expected one")
    return datatypes.pop()


def lef_macros(paths):
    """Size in um and class of every macro in LEF files."""
    cells = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                cells[macro] = {"size": None, "class": None}
            elif macro and words[:1] == ["SIZE"]:
                cells[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["CLASS"]:
                cells[macro]["class"] = words[1]
            elif words[:1] == ["END"] and words[1:2] == [macro]:
                macro = None
    return cells
