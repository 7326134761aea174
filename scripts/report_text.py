import os
import textwrap


class GeneratorError(Exception):
    pass


def read_log(path):
    if not os.path.isfile(path):
        raise GeneratorError(f"missing file {path}")
    with open(path, errors="replace") as log:
        return [line.rstrip("\n") for line in log]


def cell_text(value):
    if isinstance(value, float):
        if value != value or value in (float("inf"), float("-inf")):
            raise GeneratorError("a figure is missing")
        return f"{value:.1f}"
    return str(value)


class Document:
    def __init__(self, title):
        self.parts = [f"{title}\n{'=' * len(title)}\n"]

    def section(self, title):
        self.parts.append(f"{title}\n{'-' * len(title)}\n")

    def paragraph(self, text):
        self.parts.append(textwrap.fill(text, width=100, break_on_hyphens=False) + "\n")

    def table(self, header, rows):
        if not rows:
            raise GeneratorError(f"a table of {header[0]} has no rows")
        cells = [[cell_text(value) for value in row] for row in rows]
        for row in cells:
            if len(row) != len(header):
                raise GeneratorError(f"a row of {len(row)} cells in a table of {len(header)} columns")
        widths = [max(len(text) for text in column) for column in zip(header, *cells)]
        rule = "  ".join("=" * width for width in widths)

        def line(values):
            texts = []
            for index, (text, width) in enumerate(zip(values, widths)):
                right = index > 0 and values is not header and cells and _number(text)
                texts.append(text.rjust(width) if right else text.ljust(width))
            return "  ".join(texts).rstrip()

        body = [rule, line(header), rule] + [line(row) for row in cells] + [rule]
        self.parts.append("\n".join(body) + "\n")

    def text(self):
        return "\n".join(self.parts)


def _number(text):
    try:
        float(text)
        return True
    except ValueError:
        return False


def write_document(path, text):
    temporary = path + ".new"
    with open(temporary, "w") as output:
        output.write(text)
    os.replace(temporary, path)
