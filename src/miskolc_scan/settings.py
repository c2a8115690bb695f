"""Tool settings"""

from dataclasses import dataclass, field, fields

import yaml

from .errors import ScanError


@dataclass
class Settings:
    macro_distance_um: float = 3.0
    lockup_rise: str = "DLLx1_ASAP7_75t_R"
    lockup_fall: str = "DHLx1_ASAP7_75t_R"
    hold_cells: list = field(default_factory=lambda: ["HB1xp67_ASAP7_75t_R", "BUFx2_ASAP7_75t_R"])
    hold_margin_ps: float = 5.0
    setup_margin_ps: float = 20.0
    guard_margin_ps: float = 5.0
    guard_trial_ff: float = 2.0
    max_rounds: int = 2
    trial_pairs: int = 200
    electrical_buffer: str = "BUFx2_ASAP7_75t_R"
    electrical_margin_floor: float = 0.05
    site_search_um: float = 20.0
    isolate_scan_wire_um: float = 30.0

    def as_dict(self):
        return {item.name: getattr(self, item.name) for item in fields(self)}


_NUMBERS = {"macro_distance_um", "hold_margin_ps", "setup_margin_ps", "guard_margin_ps", "electrical_margin_floor",
            "site_search_um", "isolate_scan_wire_um"}
_COUNTS = {"max_rounds", "trial_pairs"}
_MASTERS = {"lockup_rise", "lockup_fall", "electrical_buffer"}


def parse_settings(data, source="settings"):
    settings = Settings()
    if data is None:
        return settings
    if not isinstance(data, dict):
        raise ScanError("%s: expected a mapping of keys to values" % source)
    known = {item.name for item in fields(Settings)}
    for key, value in data.items():
        if key not in known:
            raise ScanError("%s: unknown key '%s'" % (source, key))
        if key in _NUMBERS:
            if isinstance(value, bool) or not isinstance(value, (int, float)) or value < 0:
                raise ScanError("%s: '%s' must be a number of at least 0" % (source, key))
            value = float(value)
        elif key in _COUNTS:
            if isinstance(value, bool) or not isinstance(value, int) or value < 1:
                raise ScanError("%s: '%s' must be a whole number of at least 1" % (source, key))
        elif key == "guard_trial_ff":
            if isinstance(value, bool) or not isinstance(value, (int, float)) or value <= 0:
                raise ScanError("%s: 'guard_trial_ff' must be a number above 0" % source)
            value = float(value)
        elif key in _MASTERS:
            if not isinstance(value, str) or not value:
                raise ScanError("%s: '%s' must be a cell name" % (source, key))
        elif key == "hold_cells":
            if not isinstance(value, list) or not value or not all(isinstance(item, str) and item for item in value):
                raise ScanError("%s: 'hold_cells' must be a non-empty list of cell names" % source)
            value = list(value)
        setattr(settings, key, value)
    return settings


def load_settings(path=None):
    """Settings from a YAML file, or the defaults when path is None."""
    if path is None:
        return Settings()
    try:
        with open(path) as stream:
            data = yaml.safe_load(stream)
    except OSError as error:
        raise ScanError("cannot read settings %s: %s" % (path, error.strerror))
    except yaml.YAMLError as error:
        raise ScanError("settings %s is no valid YAML: %s" % (path, error))
    return parse_settings(data, str(path))
