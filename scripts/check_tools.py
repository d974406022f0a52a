"""Helpers shared by the project's check scripts."""

import subprocess
import sys


class Check:
    def __init__(self, name):
        self.name = name

    def fail(self, message):
        print(f"{self.name}: {message}", file=sys.stderr)
        print(f"CHECK {self.name} FAIL no figure")
        sys.exit(1)

    def run(self, command, log, **options):
        try:
            result = subprocess.run(command, capture_output=True, text=True, **options)
        except FileNotFoundError:
            self.fail(f"{command[0]} is not installed")
        log.write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            self.fail(f"{command[0]} failed, see {log}")
        return result.stdout


def refresh(path):
    """Move path.new over path unless they are equal, so that an unchanged input keeps its time."""
    new = path.with_name(path.name + ".new")
    if path.is_file() and path.read_bytes() == new.read_bytes():
        new.unlink()
    else:
        new.replace(path)
